# Builds and runs the Murphi models of the home agent.

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 4
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
RUMUR ?= rumur

# RUNS
# Each run is a name, the model and a sed script applied to its constants.
# messages_two_lines drops the progress property, which takes rumur over five minutes at that size.
MODEL_RUNS := messages_one_line messages_two_lines pipeline
messages_one_line_SRC := messages.m
messages_one_line_SED :=
messages_two_lines_SRC := messages.m
messages_two_lines_SED := s/^  SOCKETS : 3;/  SOCKETS : 2;/;s/^  LINES : 1;/  LINES : 2;/;/^liveness/,/;$$/d
pipeline_SRC := pipeline.m
pipeline_SED :=

# MUTANTS
# Each must fail. The number selects a fault in the model, the run names the configuration.
MODEL_MUTANTS := \
  messages_one_line:1 messages_two_lines:2 messages_one_line:3 messages_one_line:4 \
  messages_one_line:5 messages_one_line:6 messages_one_line:7 messages_one_line:8 \
  messages_one_line:9 \
  pipeline:1 pipeline:2 pipeline:3 pipeline:4 pipeline:5 pipeline:6

.PHONY: model model-mutants model-tool
.PRECIOUS: $(MODEL_BUILD)/%.m

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

# sources
$(MODEL_BUILD)/%.m: model-tool
	@mkdir -p $(MODEL_BUILD)
	sed -e '$($*_SED)' $(MODEL_DIR)/$($*_SRC) > $@

# verifiers
$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# The verifier exits non-zero on an error, a failed invariant, a deadlock, a failed progress
# property or a cover that was never hit.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))
	@for run in $(MODEL_RUNS); do \
	  echo "model: $$run"; \
	  $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; status=$$?; \
	  grep -A2 "^State Space Explored" $(MODEL_BUILD)/$$run.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$run.log; then \
	    grep -A3 -e "error trace for" -e "not hit" $(MODEL_BUILD)/$$run.log; \
	    echo "model: $$run failed, see $(MODEL_BUILD)/$$run.log" >&2; exit 1; \
	  fi; \
	done

model-mutants: model-tool
	@mkdir -p $(MODEL_BUILD)
	@for item in $(MODEL_MUTANTS); do \
	  run=$${item%%:*}; mutant=$${item##*:}; name=$$run.mutant$$mutant; \
	  case $$run in \
	    messages_one_line) src=messages.m; script='$(messages_one_line_SED)';; \
	    messages_two_lines) src=messages.m; script='$(messages_two_lines_SED)';; \
	    pipeline) src=pipeline.m; script='$(pipeline_SED)';; \
	  esac; \
	  sed -e "$$script" -e "s/^  MUTANT : 0;/  MUTANT : $$mutant;/" $(MODEL_DIR)/$$src > $(MODEL_BUILD)/$$name.m; \
	  grep -q "^  MUTANT : $$mutant;" $(MODEL_BUILD)/$$name.m || { echo "model: $$name not set up" >&2; exit 1; }; \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "model: $$name passed but must fail" >&2; exit 1; \
	  fi; \
	  grep -q "error trace for" $(MODEL_BUILD)/$$name.log || \
	    { echo "model: $$name fails only by a cover that was not hit" >&2; exit 1; }; \
	  echo "model: $$name fails as it must: $$(grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^\t*//')"; \
	  grep -A2 "^State Space Explored" $(MODEL_BUILD)/$$name.log | tail -1; \
	done
