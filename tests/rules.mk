# PORT RULE TESTS
# Tests of the interface's rules, each a top of its own beside the locked
# bench, run on a level's sources with that level's macro and clock-gate
# models. A test passes when its last line reads TEST PASS.
RULES_TESTS ?= snoop_beat1_tb merged_wb_tb rdat_hold_tb
RULES_DIR   ?= build/rules

# By level: design description, entries, uclk period in ns, the folder of
# its sources and the target that writes them.
RULES_LEVELS = block eco g7200 e7200 b0 e80
rules_block  = design.json 48 1.25 .
rules_eco    = $(ECO_DESIGN) 48 1.25 $(ECO_SRC) eco-src
rules_g7200  = $(G7200_DESIGN) 48 1.111 $(ECO_SRC) g7200-src
rules_e7200  = $(E7200_DESIGN) 48 1.111 $(E7200_SRC) e7200-src
rules_b0     = $(B0_DESIGN) 48 1.111 $(B0_SRC) b0-src
rules_e80    = $(E80_DESIGN) $(E80_ENTRIES) 1.25 $(E80_SRC) e80-src

# Sources and models of a design description, the locked bench's top left out.
rules_files = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + [f for f in d["bench"]["files"] if not f.endswith("home_agent_tb.sv")]))'

# $(1) level
define rules_level
.PHONY: rules-$(1)
rules-$(1): $(word 5,$(rules_$(1)))
	@status=0; \
	files="$$$$($(rules_files) $(word 1,$(rules_$(1))))"; \
	test -n "$$$$files" || { echo "rules-$(1): no sources in $(word 1,$(rules_$(1)))"; exit 1; }; \
	for test in $(RULES_TESTS); do \
	  $(MAKE) --no-print-directory -f tools/tools.mk sim SIM_DIR=$(RULES_DIR)/$(1) SIM_NAME=$$$$test \
	    SIM_TOP=$$$$test SIM_FILES="$$$$files tb/rules/$$$$test.sv" \
	    SIM_PLUSARGS="+entries=$(word 2,$(rules_$(1))) +period_ns=$(word 3,$(rules_$(1)))" > /dev/null 2>&1; \
	  verdict=$$$$(tail -1 $(RULES_DIR)/$(1)/$$$$test/sim.log 2>/dev/null); \
	  echo "rules-$(1): $$$$verdict"; \
	  case "$$$$verdict" in "TEST PASS"*) ;; *) status=1;; esac; \
	done; \
	exit $$$$status
endef

$(foreach level,$(RULES_LEVELS),$(eval $(call rules_level,$(level))))

.PHONY: rules
rules: $(addprefix rules-,$(RULES_LEVELS))

# Each level's bench target runs its rule tests first.
bench function: rules-block
eco-bench: rules-eco
g7200-bench: rules-g7200
e7200-bench: rules-e7200
b0-bench: rules-b0
e80-bench: rules-e80

# MUTANTS THAT THE BENCH LEAVES ALIVE
# Each of sign-off's surviving mutants is a patch in tests/cases/mutants,
# listed here with the levels whose sources carry its line. For each level
# the sources are copied, the patch applied and the rule tests run on the
# copy as rules-<level> runs them. At least one test must fail. A run that
# ends without a verdict counts as broken, never as a catch.
# RULES_MUTANTS_OPEN holds the mutants that no test at the ports can see.
# They are run and reported the same way, and their survival fails nothing.
RULES_MUTANT_DIR   ?= build/rules-mutants
RULES_MUTANT_CASES  = tests/cases/mutants
RULES_MUTANTS      ?= retire_link_21:block,eco,g7200,e7200,b0 fab_lock_reset:block,eco,g7200,e7200,b0 \
  e80_merged_slot_76:e80 e80_bank2_read_bit5:e80 e80_fab_lock_reset:e80
RULES_MUTANTS_OPEN ?= snoop_dirty_12:block,eco,g7200,e7200,b0

# $(1) level: the shell words that set design, entries, period and sources
rules_mutant_level = $(1)) design=$(word 1,$(rules_$(1))); entries=$(word 2,$(rules_$(1))); \
  period=$(word 3,$(rules_$(1))); sources=$(word 4,$(rules_$(1)));;

.PHONY: rules-mutants
rules-mutants: g7200-src e80-src
	@status=0; \
	for mutant in $(RULES_MUTANTS) $(addsuffix :open,$(RULES_MUTANTS_OPEN)); do \
	  name=$${mutant%%:*}; rest=$${mutant#*:}; levels=$${rest%%:*}; open=$${rest#$$levels}; \
	  for level in $$(echo $$levels | tr ',' ' '); do \
	    case $$level in $(foreach level,$(RULES_LEVELS),$(call rules_mutant_level,$(level))) \
	      *) echo "rules-mutants: $$name names no level $$level"; status=1; continue;; \
	    esac; \
	    dir=$(RULES_MUTANT_DIR)/$$name/$$level; \
	    rm -rf $$dir && mkdir -p $$dir/src; \
	    if [ "$$sources" = . ]; then \
	      cp -r rtl $$dir/src/ && sed 's|"rtl/|"'$$dir'/src/rtl/|g' $$design > $$dir/design.json; \
	    else \
	      cp -r $$sources/. $$dir/src/ && sed "s|\"$$sources/|\"$$dir/src/|g" $$design > $$dir/design.json; \
	    fi; \
	    if ! patch -d $$dir/src -p1 --quiet --no-backup-if-mismatch < $(RULES_MUTANT_CASES)/$$name.patch > $$dir/patch.log 2>&1; then \
	      echo "rules-mutants: $$name.patch does not apply to $$level's sources"; cat $$dir/patch.log; status=1; continue; \
	    fi; \
	    files="$$($(rules_files) $$dir/design.json)"; \
	    caught=""; first=""; broken=""; \
	    for test in $(RULES_TESTS); do \
	      $(MAKE) --no-print-directory -f tools/tools.mk sim SIM_DIR=$$dir SIM_NAME=$$test SIM_TOP=$$test \
	        SIM_FILES="$$files tb/rules/$$test.sv" SIM_PLUSARGS="+entries=$$entries +period_ns=$$period" \
	        < /dev/null > /dev/null 2>&1; \
	      verdict=$$(tail -1 $$dir/$$test/sim.log 2>/dev/null); \
	      case "$$verdict" in \
	        "TEST PASS"*) ;; \
	        "TEST FAIL"*) caught="$$caught $$test"; test -n "$$first" || first="$$verdict";; \
	        *) broken="$$broken $$test";; \
	      esac; \
	    done; \
	    if [ -n "$$broken" ]; then \
	      echo "rules-mutants: $$name on $$level broke$$broken without a verdict, see $$dir"; status=1; \
	    elif [ -n "$$caught" ]; then \
	      echo "rules-mutants: $$name on $$level caught by$$caught: $$first" | cut -c1-250; \
	    elif [ -n "$$open" ]; then \
	      echo "rules-mutants: $$name on $$level survives every rule test (open, no port effect)"; \
	    else \
	      echo "rules-mutants: $$name on $$level survives every rule test"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
