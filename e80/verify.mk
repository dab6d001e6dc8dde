# RELEASE 3.0: OWN VERIFICATION
E80_VERIFY_DIR = $(E80_DIR)/verify

# Bench files of a design description, read when the recipe runs.
e80_bench_files = $(shell test -f $(1) && $(PYTHON) -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))

.PHONY: e80-bench-copy-test e80-faults e80-fault-runs e80-throughput e80-round-trips e80-deep

# THE COPY CHECK SEEN TO FAIL
# A copy of the derivative's bench and model gets one line changed beyond
# the four listed (tests/cases/e80_fifth_change.txt, in the list's own
# form). The copy must pass the check before that change and fail it after,
# with the fifth line named.
E80_FIFTH_DIR    = $(E80_VERIFY_DIR)/fifth
E80_FIFTH_CHANGE = tests/cases/e80_fifth_change.txt

e80-bench-copy-test: e80-src
	@rm -rf $(E80_FIFTH_DIR) && mkdir -p $(E80_FIFTH_DIR)
	@cp -r $(E80_SRC)/tb $(E80_SRC)/model $(E80_FIFTH_DIR)/
	@$(PYTHON) scripts/bench_copy.py check $(E80_LINES) $(E7200_SRC) $(E80_FIFTH_DIR) > $(E80_FIFTH_DIR)/before.log 2>&1 \
	  || { cat $(E80_FIFTH_DIR)/before.log; echo "$@: the copy fails the check before the fifth change"; exit 1; }
	@$(PYTHON) scripts/bench_copy.py change $(E80_FIFTH_CHANGE) $(E80_FIFTH_DIR)
	@line=$$(grep -v '^#' $(E80_FIFTH_CHANGE) | head -1 | cut -d'|' -f1,2 | tr '|' ':'); \
	test -n "$$line" || { echo "$@: no line in $(E80_FIFTH_CHANGE)"; exit 1; }; \
	if $(PYTHON) scripts/bench_copy.py check $(E80_LINES) $(E7200_SRC) $(E80_FIFTH_DIR) > $(E80_FIFTH_DIR)/after.log 2>&1; then \
	  cat $(E80_FIFTH_DIR)/after.log; echo "$@: the check passed a copy with a fifth change at $$line"; exit 1; \
	fi; \
	grep 'FAIL' $(E80_FIFTH_DIR)/after.log; \
	grep -q "FAIL, $$line differs from the base and is not listed" $(E80_FIFTH_DIR)/after.log \
	  || { echo "$@: the check failed without naming $$line, see $(E80_FIFTH_DIR)/after.log"; exit 1; }; \
	echo "$@: the check failed on the fifth change at $$line, as it must"

# FAULTS SEEDED IN THE SECOND BANK
# The patches of e80/rtl.patch for sign-off's [[fault]] entries, written
# again from the current patch, each of which must apply to the tree. The
# writer must stop on release 2.0's patch, which lacks every line it
# changes.
E80_FAULT_PATCHES = tests/cases/faults_e80
E80_FAULTS        = rr_bank_inverted rh_read_gate_off rh_write_enable_off rr_slot_6_bits

e80-faults:
	$(PYTHON) scripts/faults_e80.py --out $(E80_FAULT_PATCHES)
	@for fault in $(E80_FAULTS); do \
	  patch -p1 --dry-run --quiet < $(E80_FAULT_PATCHES)/$$fault.patch \
	    || { echo "$@: $$fault.patch does not apply to e80/rtl.patch"; exit 1; }; \
	done
	@if $(PYTHON) scripts/faults_e80.py --patch $(B0_PATCHES) --out $(E80_VERIFY_DIR)/faults-b0; then \
	  echo "$@: the writer took $(B0_PATCHES), which lacks the second bank"; exit 1; \
	fi
	@echo "$@: $(words $(E80_FAULTS)) faults written and applied in a dry run; the writer stops on $(B0_PATCHES), as it must"

# EACH FAULT AGAINST THE BENCH
# Each fault is built as sign-off builds it, by make e80-src, but into a
# folder of its own with a patched copy of e80/rtl.patch, so the tree is
# left alone. Then every bench run of the description and the deep run go
# one after the other. A fault counts as caught by a run that reports BENCH
# FAIL or GATE CHECK; a run that fails without either is counted as broken,
# because a missing file or a compile error must not pass for a catch.
E80_FAULT_DIR = $(E80_VERIFY_DIR)/faults

e80-fault-runs: e80-src
	@status=0; \
	for fault in $(E80_FAULTS); do \
	  dir=$(E80_FAULT_DIR)/$$fault; \
	  rm -rf $$dir/e80 && mkdir -p $$dir/e80 && cp $(E80_PATCHES) $$dir/e80/rtl.patch; \
	  patch -d $$dir -p1 --quiet --no-backup-if-mismatch < $(E80_FAULT_PATCHES)/$$fault.patch \
	    || { echo "$@: $$fault.patch does not apply"; status=1; continue; }; \
	  $(MAKE) --no-print-directory e80-src E80_DIR=$$dir/build E80_PATCHES=$$dir/e80/rtl.patch \
	    > $$dir/src.log 2>&1 || { echo "$@: $$fault does not build, see $$dir/src.log"; status=1; continue; }; \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print("\n".join(d["bench"]["plusargs"] + ["+test=deep +cases=" + d["bench"]["data"][0]]))' \
	    $$dir/build/design.json > $$dir/runs.txt || { status=1; continue; }; \
	  files=$$($(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print(" ".join(d["files"] + d["bench"]["files"]))' $$dir/build/design.json); \
	  caught=""; broken=""; \
	  while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -e 's/ *+cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g'); \
	    log=$$dir/sim/$$name/sim.log; \
	    $(MAKE) --no-print-directory sim SIM_DIR=$$dir/sim SIM_NAME=$$name SIM_TOP=home_agent_tb \
	      SIM_FILES="$$files" SIM_PLUSARGS="$$plusargs" < /dev/null > /dev/null 2>&1; \
	    run=$$?; \
	    if grep -q 'BENCH FAIL\|GATE CHECK' $$log 2>/dev/null; then \
	      caught="$$caught $$name"; \
	      echo "  $$fault $$name: $$(grep -h -m1 'BENCH FAIL\|GATE CHECK' $$log | cut -c1-150)"; \
	    elif [ $$run -ne 0 ] || [ "$$(tail -1 $$log 2>/dev/null)" != "BENCH PASS" ]; then \
	      broken="$$broken $$name"; \
	    fi; \
	  done < $$dir/runs.txt; \
	  if [ -n "$$broken" ]; then \
	    echo "$@: $$fault broke runs without a bench failure:$$broken"; status=1; \
	  elif [ -z "$$caught" ]; then \
	    echo "$@: $$fault passed every bench run"; status=1; \
	  else \
	    echo "$@: $$fault caught by$$caught"; \
	  fi; \
	done; \
	exit $$status

# THROUGHPUT WITH OCCUPANCY
# The reads-alone and reads-with-WbOtoI runs at the bench's round trip of
# 128 cycles on eight seeds, with tb/ha_occupancy.sv as a second top. The
# monitor reaches into the bench, so it runs here and never in sign-off's
# bench.
E80_THROUGHPUT_SEEDS ?= 1-8

e80-throughput: e80-src
	$(PYTHON) scripts/occupancy.py --design $(E80_DESIGN) --test readsonly --test wbotoi \
	  --seeds $(E80_THROUGHPUT_SEEDS) --round-trip 128 --jobs 2 --out-dir $(E80_VERIFY_DIR)/throughput \
	  --csv runs/throughput_e80.csv --target $@ --min-lines 0.499

# THE RATE BOUND SEEN TO FAIL
# A read that retires no longer frees its read place for the ready
# (tests/cases/e80_ready_no_retire.patch), in a copy: reads alone at 128
# cycles must fall below 0.499. Sign-off's mutants left this change alive,
# since the bench prints the rate and does not bound it.
E80_RATE_TEST = $(E80_VERIFY_DIR)/rate-test
.PHONY: e80-throughput-test
e80-throughput-test: e80-src
	@rm -rf $(E80_RATE_TEST) && mkdir -p $(E80_RATE_TEST)
	@cp -r $(E80_SRC) $(E80_RATE_TEST)/src
	@patch -d $(E80_RATE_TEST)/src -p1 --quiet --no-backup-if-mismatch < tests/cases/e80_ready_no_retire.patch \
	  || { echo "$@: tests/cases/e80_ready_no_retire.patch does not apply"; exit 1; }
	@sed 's|$(E80_SRC)/|$(E80_RATE_TEST)/src/|g' $(E80_DESIGN) > $(E80_RATE_TEST)/design.json
	@if $(PYTHON) scripts/occupancy.py --design $(E80_RATE_TEST)/design.json --test readsonly --seeds 1 \
	    --round-trip 128 --jobs 1 --out-dir $(E80_RATE_TEST)/sim --csv $(E80_RATE_TEST)/throughput.csv \
	    --target $@ --min-lines 0.499; then \
	  echo "$@: reads alone held 0.499 without the retiring read's place"; exit 1; \
	fi
	@echo "$@: the rate fell below 0.499 without the retiring read's place, as it must"

# ROUND-TRIP SWEEP
# scripts/round_trip_sweep.py reads design.json and the bench reads its
# cases from tests/cases, both in the working folder, so the sweep runs in
# a folder that links the derivative's description and cases under those
# names (and the tree's tools, tb and build beside them). Its seeds are the
# simulator's, and the bench's own seed stays at 1. The table is written
# even when the sweep fails, and the target then fails with it.
E80_SWEEP_DIR         = $(E80_VERIFY_DIR)/sweep
E80_SWEEP_ROUND_TRIPS ?= 40-160:8
E80_SWEEP_SEEDS       ?= 1-8

e80-round-trips: e80-src
	@rm -rf $(E80_SWEEP_DIR)/tests && mkdir -p $(E80_SWEEP_DIR)/tests
	@ln -sfn $(CURDIR)/$(E80_DESIGN) $(E80_SWEEP_DIR)/design.json
	@ln -sfn $(CURDIR)/$(E80_SRC)/tests/cases $(E80_SWEEP_DIR)/tests/cases
	@for link in tools tb build; do ln -sfn $(CURDIR)/$$link $(E80_SWEEP_DIR)/$$link; done
	@cd $(E80_SWEEP_DIR) && $(PYTHON) $(CURDIR)/scripts/round_trip_sweep.py --test readsonly --test wbotoi \
	  --round-trips $(E80_SWEEP_ROUND_TRIPS) --seeds $(E80_SWEEP_SEEDS) --jobs 2 --out-dir runs \
	  --csv $(CURDIR)/runs/round_trips_e80.csv; \
	sweep=$$?; \
	cd $(CURDIR) && $(PYTHON) scripts/round_trip_table.py runs/round_trips_e80.csv --out runs/round_trips_e80.rst \
	  --title "Release 3.0 throughput against the memory round trip" --target $@ || exit 1; \
	exit $$sweep

# DEEP RUN ON A NETLIST
# The bench's deep run on a netlist of the derivative, with zero-delay
# models of the kit's cells, the bench's clock-gate and macro models, and
# wrappers for the other gate sizes and the physical cells.
E80_DEEP_NETLIST ?= $(E80_PNR_DIR)/final.v
E80_DEEP_DIR      = $(E80_VERIFY_DIR)/deep
E80_DEEP_NAME     = $(notdir $(patsubst %/,%,$(dir $(E80_DEEP_NETLIST))))-$(basename $(notdir $(E80_DEEP_NETLIST)))

e80-deep: e80-src
	@test -f $(E80_DEEP_NETLIST) || { echo "$@: no netlist $(E80_DEEP_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory cell-models CELL_MODELS=$(E80_DEEP_DIR)/cells.v
	@mkdir -p $(E80_DEEP_DIR)/$(E80_DEEP_NAME)
	$(PYTHON) scripts/netlist_models.py $(E80_DEEP_NETLIST) --out $(E80_DEEP_DIR)/$(E80_DEEP_NAME)/wrappers.v \
	  $(addprefix --model ,$(E80_DEEP_DIR)/cells.v $(call e80_bench_files,$(E80_DESIGN)))
	$(MAKE) --no-print-directory sim SIM_DIR=$(E80_DEEP_DIR) SIM_NAME=$(E80_DEEP_NAME) SIM_TOP=home_agent_tb \
	  SIM_FILES="$(E80_DEEP_DIR)/cells.v $(E80_DEEP_DIR)/$(E80_DEEP_NAME)/wrappers.v $(E80_DEEP_NETLIST) \
	  $(call e80_bench_files,$(E80_DESIGN))" SIM_PLUSARGS="+test=deep $(E80_PLUSARGS)"
	@log=$(E80_DEEP_DIR)/$(E80_DEEP_NAME)/sim.log; \
	if [ "$$(tail -1 $$log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|GATE CHECK' $$log; then \
	  echo "$@: the deep run on $(E80_DEEP_NETLIST) did not end with BENCH PASS, see $$log"; exit 1; \
	fi; \
	grep -h '^deep:' $$log; \
	echo "$@: the deep run on $(E80_DEEP_NETLIST) ends with BENCH PASS"
