# PORT RULE TESTS
# Tests of the interface's rules, each a top of its own beside the locked
# bench, run on a level's sources with that level's macro and clock-gate
# models. A test passes when its last line reads TEST PASS.
RULES_TESTS ?= snoop_beat1_tb merged_wb_tb rdat_hold_tb
RULES_DIR   ?= build/rules

# $(1) level, $(2) design description, $(3) entries, $(4) uclk period in ns,
# $(5) target that writes the level's sources
define rules_level
.PHONY: rules-$(1)
rules-$(1): $(5)
	@status=0; \
	files="$$$$($(PYTHON) -c 'import json; d = json.load(open("$(2)")); \
	  print(" ".join(d["files"] + [f for f in d["bench"]["files"] if not f.endswith("home_agent_tb.sv")]))')"; \
	test -n "$$$$files" || { echo "rules-$(1): no sources in $(2)"; exit 1; }; \
	for test in $(RULES_TESTS); do \
	  $(MAKE) --no-print-directory -f tools/tools.mk sim SIM_DIR=$(RULES_DIR)/$(1) SIM_NAME=$$$$test \
	    SIM_TOP=$$$$test SIM_FILES="$$$$files tb/rules/$$$$test.sv" \
	    SIM_PLUSARGS="+entries=$(3) +period_ns=$(4)" > /dev/null 2>&1; \
	  verdict=$$$$(tail -1 $(RULES_DIR)/$(1)/$$$$test/sim.log 2>/dev/null); \
	  echo "rules-$(1): $$$$verdict"; \
	  case "$$$$verdict" in "TEST PASS"*) ;; *) status=1;; esac; \
	done; \
	exit $$$$status
endef

$(eval $(call rules_level,block,design.json,48,1.25,))
$(eval $(call rules_level,eco,$(ECO_DESIGN),48,1.25,eco-src))
$(eval $(call rules_level,g7200,$(G7200_DESIGN),48,1.111,g7200-src))
$(eval $(call rules_level,e7200,$(E7200_DESIGN),48,1.111,e7200-src))
$(eval $(call rules_level,b0,$(B0_DESIGN),48,1.111,b0-src))
$(eval $(call rules_level,e80,$(E80_DESIGN),$(E80_ENTRIES),1.25,e80-src))

.PHONY: rules
rules: rules-block rules-eco rules-g7200 rules-e7200 rules-b0 rules-e80

# Each level's bench target runs its rule tests first.
bench function: rules-block
eco-bench: rules-eco
g7200-bench: rules-g7200
e7200-bench: rules-e7200
b0-bench: rules-b0
e80-bench: rules-e80
