# SOURCES
TOP       := home_agent
N_ENTRIES := $(shell sed -n 's/.*parameter int N_ENTRIES = \([0-9]*\).*/\1/p' rtl/home_agent.sv)
PYTHON    ?= python3
design     = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("design.json")); print(" ".join(eval(sys.argv[1])))' '$(1)')
RTL_FILES := $(call design,d["files"])
SDC_FILE  := constraints/home_agent.sdc

# THREADS
SYNTH_THREADS ?= 4
PNR_THREADS   ?= 8
EQUIV_THREADS ?= 4
SIGNOFF_CORES ?= 8

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include tests/checks.mk
include eco/eco.mk
include flow/grade_7200.mk
include eco/eco_7200.mk
include b0/b0.mk
include b0/verify.mk
include e80/e80.mk
include e80/verify.mk
include tests/rules.mk

SIGNOFF        = signoff
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_OUT   ?= build/signoff

.PHONY: all lock bench function early signoff ci clean-ci

all: place

# SIGN-OFF COMMAND
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)-bench

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)-function

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PNR_DIR)/4_place.def --out $(SIGNOFF_OUT)-early

# The whole sign-off run of every level, each with the project's own checks
# on the same layout: release 1.0, the ECO of release 1.1 on it, the 900
# MHz grade, release 1.3 (its metal-only ECO), release 2.0 and release 3.0,
# whose run is recorded. The layouts are built first, one after the other.
# A sign-off run peaks at about 26 GB (runs/r15), so two do not fit beside
# each other on a 47 GB machine: the runs go one at a time, and each level's
# own checks, which need a few GB, run beside the next level's sign-off run.
# The 80-entry derivative's run needs up to about 38 GB, so it waits for
# the checks before it and runs with nothing beside it.
# Each part's peak memory and folder size go to build/signoff-usage.txt,
# and a level's bulky scratch files are removed once its checks are done.
# Every part runs, and the target fails if any does.
SIGNOFF_LEVELS = block eco g7200 e7200 b0 e80
SIGNOFF_ALONE  = e80
SIGNOFF_USAGE  = build/signoff-usage.txt
MEASURED       = $(PYTHON) scripts/peak_usage.py --out $(SIGNOFF_USAGE)
# Sign-off's builds and traces inside a finished run folder, which no later
# step reads (report.json, ir, power, activity and timing stay).
SIGNOFF_SCRATCH = gatesim/obj mutants/runs coverage/obj bench/obj activity/obj simulator parasitics/*.spef

signoff_run_block = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)-full
signoff_run_eco   = $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)-eco
signoff_run_g7200 = $(SIGNOFF) run $(G7200_CONFIG) -j $(SIGNOFF_CORES) --out $(G7200_SIGNOFF)
signoff_run_e7200 = $(SIGNOFF) run $(E7200_CONFIG) -j $(SIGNOFF_CORES) $(E7200_RECORD) --out $(E7200_SIGNOFF)
signoff_run_b0    = $(SIGNOFF) run $(B0_CONFIG) -j $(SIGNOFF_CORES) $(B0_RECORD) --out $(B0_SIGNOFF)
signoff_run_e80   = $(SIGNOFF) run $(E80_CONFIG) -j $(SIGNOFF_CORES) $(E80_RECORD) --out $(E80_SIGNOFF)
signoff_out_block = $(SIGNOFF_OUT)-full
signoff_out_eco   = $(SIGNOFF_OUT)-eco
signoff_out_g7200 = $(G7200_SIGNOFF)
signoff_out_e7200 = $(E7200_SIGNOFF)
signoff_out_b0    = $(B0_SIGNOFF)
signoff_out_e80   = $(E80_SIGNOFF)

.PHONY: signoff signoff-layouts $(addprefix signoff-checks-,$(SIGNOFF_LEVELS))

signoff:
	@rm -f $(SIGNOFF_USAGE); start=$$(date +%s); status=0; checks=""; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  case $$level in \
	    block) run="$(signoff_run_block)"; out=$(signoff_out_block);; \
	    eco)   run="$(signoff_run_eco)"; out=$(signoff_out_eco);; \
	    g7200) run="$(signoff_run_g7200)"; out=$(signoff_out_g7200);; \
	    e7200) run="$(signoff_run_e7200)"; out=$(signoff_out_e7200);; \
	    b0)    run="$(signoff_run_b0)"; out=$(signoff_out_b0);; \
	    e80)   run="$(signoff_run_e80)"; out=$(signoff_out_e80);; \
	  esac; \
	  case " $(SIGNOFF_ALONE) " in *" $$level "*) \
	    if [ -n "$$checks" ]; then wait $$checks || status=1; checks=""; fi;; \
	  esac; \
	  $(MEASURED) --name "$$level sign-off" --folder $$out -- $$run > build/signoff-$$level.log 2>&1 || status=1; \
	  grep -h '^SIGNOFF ' build/signoff-$$level.log || echo "signoff: no verdict for $$level"; \
	  if [ -n "$$checks" ]; then wait $$checks || status=1; fi; \
	  $(MEASURED) --name "$$level checks" -- $(MAKE) --no-print-directory signoff-checks-$$level \
	    > build/signoff-checks-$$level.log 2>&1 & checks=$$!; \
	done; \
	wait $$checks || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "=== $$level"; grep -v '^\s*note:' build/signoff-$$level.log | tail -40; cat build/signoff-checks-$$level.log; \
	done; \
	grep -h '^SIGNOFF ' $(foreach level,$(SIGNOFF_LEVELS),build/signoff-$(level).log); \
	cat $(SIGNOFF_USAGE); \
	echo "signoff: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

signoff-layouts: final
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory g7200-final
	$(MAKE) --no-print-directory e7200-final
	$(MAKE) --no-print-directory b0-final
	$(MAKE) --no-print-directory e80-final

# $(1) run folder
signoff_free = cd $(1) 2>/dev/null && rm -rf $(SIGNOFF_SCRATCH); true

signoff-checks-block:
	@status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(PYTHON) scripts/grid_share.py --def $(PNR_DIR)/final.def --lef $(STACK_DIR)/asap7_tech_m7.lef || status=1; \
	$(call signoff_free,$(signoff_out_block)); exit $$status

signoff-checks-eco:
	@status=0; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory bump-offset-ir || status=1; \
	$(call signoff_free,$(signoff_out_eco)); exit $$status

signoff-checks-g7200:
	@status=0; \
	$(MAKE) --no-print-directory g7200-equiv-final || status=1; \
	$(MAKE) --no-print-directory g7200-checks || status=1; \
	$(MAKE) --no-print-directory g7200-bump-offset-ir || status=1; \
	$(call signoff_free,$(signoff_out_g7200)); exit $$status

signoff-checks-e7200:
	@status=0; \
	$(MAKE) --no-print-directory e7200-equiv-final || status=1; \
	$(MAKE) --no-print-directory e7200-checks || status=1; \
	$(MAKE) --no-print-directory e7200-bump-offset-ir || status=1; \
	$(call signoff_free,$(signoff_out_e7200)); exit $$status

signoff-checks-b0:
	@status=0; \
	$(MAKE) --no-print-directory b0-equiv-final || status=1; \
	$(MAKE) --no-print-directory b0-lockstep || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	$(MAKE) --no-print-directory b0-bump-offset-ir || status=1; \
	$(call signoff_free,$(signoff_out_b0)); exit $$status

signoff-checks-e80:
	@status=0; \
	$(MAKE) --no-print-directory e80-equiv-final || status=1; \
	$(MAKE) --no-print-directory e80-checks || status=1; \
	$(MAKE) --no-print-directory e80-deep || status=1; \
	$(MAKE) --no-print-directory e80-throughput || status=1; \
	$(MAKE) --no-print-directory e80-bump-offset-ir || status=1; \
	$(call signoff_free,$(signoff_out_e80)); exit $$status

# CLOCK TREE STAGE CHECKS
# The tree stage restitches the scan chains, so its netlist is proved equal
# to the RTL, its chains are shifted and its feed-through traced again.
.PHONY: tree-checks
tree-checks: cts
	@status=0; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/6_cts.v || status=1; \
	$(MAKE) --no-print-directory feedthrough FEED_NETLIST=$(PNR_DIR)/6_cts.v || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(PNR_DIR)/6_cts.v CHECKS_DIR=$(CHECKS_DIR)/tree || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The shared sources and the stack are written first. Then each level's
# steps run in order in a group of their own, the four groups side by side,
# each step logged under build/ci. Every step runs, and the summary counts
# them, so one failure does not hide the next.
CI_PREPARE  = stack eco-src g7200-src e7200-src b0-src e80-src
CI_BLOCK    = function eco-bench rules-mutants place equiv tree-checks early
CI_G7200    = g7200-bench g7200-place g7200-equiv g7200-early
CI_E7200    = e7200-bench e7200-wrap e7200-equiv e7200-early
CI_B0       = b0-bench b0-equiv b0-lockstep b0-early
CI_E80      = e80-bench e80-bench-copy-test e80-equiv e80-early
CI_GROUPS   = block g7200 e7200 b0 e80
CI_DIR      = build/ci
CI_CORES   ?= 4
CI_MAKE     = $(MAKE) --no-print-directory $(addprefix -o ,$(CI_PREPARE)) SIGNOFF_CORES=$(CI_CORES)

.PHONY: ci $(addprefix ci-,$(CI_GROUPS))
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory $(CI_PREPARE) > $(CI_DIR)/prepare.log 2>&1 \
	  || { tail -20 $(CI_DIR)/prepare.log; echo "ci: the sources could not be prepared"; exit 1; }
	@start=$$(date +%s); \
	for group in $(CI_GROUPS); do \
	  $(MAKE) --no-print-directory ci-$$group > $(CI_DIR)/$$group.log 2>&1 & \
	done; wait; \
	cat $(addprefix $(CI_DIR)/,$(addsuffix .log,$(CI_GROUPS))); \
	passed=$$(cat $(CI_DIR)/*.result | grep -c ' pass$$'); \
	failed=$$(cat $(CI_DIR)/*.result | grep -vc ' pass$$'); \
	expected=$(words $(CI_BLOCK) $(CI_G7200) $(CI_E7200) $(CI_B0) $(CI_E80)); \
	echo "failed steps: $$(grep -vh ' pass$$' $(CI_DIR)/*.result | cut -d' ' -f1 | tr '\n' ' ')"; \
	echo "ci: $$passed passed, $$failed failed of $$expected steps in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 -a $$passed -eq $$expected

# $(1) group, $(2) its steps in order
define ci_group
ci-$(1):
	@for step in $(2); do \
	  echo "=== $$$$step"; begin=$$$$(date +%s); \
	  if $(CI_MAKE) $$$$step > $(CI_DIR)/$$$$step.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  tail -15 $(CI_DIR)/$$$$step.log; \
	  echo "$$$$step $$$$(( $$$$(date +%s) - begin )) s $$$$verdict" | tee $(CI_DIR)/$$$$step.result; \
	done
endef
$(eval $(call ci_group,block,$(CI_BLOCK)))
$(eval $(call ci_group,g7200,$(CI_G7200)))
$(eval $(call ci_group,e7200,$(CI_E7200)))
$(eval $(call ci_group,b0,$(CI_B0)))
$(eval $(call ci_group,e80,$(CI_E80)))

# STAGE ORDER
floorplan: synth

# HAND-OFF VIEWS
# One session for each mode and corner that the chip times: the func
# sessions extract and write each corner's SPEF, the shift sessions read it
# back, each writes its Liberty view, the slow sessions write their mode's
# SDC, and the func session at SS writes the LEF abstract and the netlist.
# Then the routed database, DEF and GDS, the pin order, the scan chains, the
# stack, the grid and drop report, the read-back, the port arcs of every
# view against the block and a manifest. The manifest is written whatever
# the port arcs show, so that a failing port_arcs.txt stays with the views
# it judged.
VIEWS_DIR          ?= build/views
VIEW_SESSIONS      ?= func:SS func:TT func:FF shift:SS shift:FF
VIEW_SIGNOFF       ?= $(SIGNOFF_OUT)-full
VIEW_ARC_SESSIONS  ?= $(VIEW_SESSIONS)
# In ps. Optimism is held to twice the largest error of the views' load
# tables at the outputs. Pessimism only costs the chip margin, and the shift
# views ask up to 11.1 ps more at three ports (runs/r12), so it is bounded
# just above that, to catch any growth.
VIEW_ARC_TOLERANCE ?= 2.0
VIEW_ARC_PESSIMISM ?= 12.0

# make views writes release 1.1's, from the ECO's layout and sign-off run,
# then the 900 MHz grade's in build/views-7200, release 1.3's in
# build/views-7200-eco, release 2.0's in build/views-7200-b0 and release
# 3.0's in build/views-e80.
# view-files takes any layout folder and its last stage.
VIEW_STAGE   ?= 8_eco
VIEW_NAME    ?= $(TOP)
VIEW_SOURCES ?= signoff/$(TOP).power.toml
export VIEW_STAGE

.PHONY: views view-files
views: eco-final g7200-final e7200-final b0-final e80-final
	@status=0; \
	$(MAKE) --no-print-directory view-files PNR_DIR=$(ECO_PNR_DIR) VIEW_STAGE=9_eco \
	  VIEW_SIGNOFF=$(SIGNOFF_OUT)-eco VIEW_NAME=$(TOP)_eco || status=1; \
	$(MAKE) --no-print-directory view-files PNR_DIR=$(G7200_PNR_DIR) PNR_SETTINGS=$(G7200_SETTINGS) \
	  VIEWS_DIR=build/views-7200 CHECKS_DIR=$(G7200_DIR)/checks VIEW_SIGNOFF=$(G7200_SIGNOFF) \
	  VIEW_NAME=$(TOP)_7200 VIEW_SOURCES=signoff/$(TOP)_7200.power.toml || status=1; \
	$(MAKE) --no-print-directory view-files PNR_DIR=$(E7200_PNR_DIR) PNR_SETTINGS=$(G7200_SETTINGS) \
	  VIEWS_DIR=build/views-7200-eco CHECKS_DIR=$(E7200_DIR)/checks \
	  VIEW_SIGNOFF=$(E7200_SIGNOFF) VIEW_NAME=$(TOP)_7200_eco VIEW_SOURCES=signoff/$(TOP)_7200.power.toml \
	  || status=1; \
	$(MAKE) --no-print-directory view-files PNR_DIR=$(B0_PNR_DIR) PNR_SETTINGS=$(B0_SETTINGS) \
	  VIEWS_DIR=build/views-7200-b0 CHECKS_DIR=$(B0_DIR)/checks VIEW_SIGNOFF=$(B0_SIGNOFF) \
	  VIEW_NAME=$(TOP)_7200_b0 VIEW_SOURCES=signoff/$(TOP)_7200.power.toml || status=1; \
	$(MAKE) --no-print-directory view-files PNR_DIR=$(E80_PNR_DIR) PNR_SETTINGS=$(E80_SETTINGS) \
	  VIEWS_DIR=build/views-e80 CHECKS_DIR=$(E80_DIR)/checks VIEW_SIGNOFF=$(E80_SIGNOFF) \
	  VIEW_NAME=$(TOP)_e80 VIEW_SOURCES=$(E80_POWER) MACRO_NAMES="$(E80_MACROS)" PNR_SDC="$(E80_SDC)" \
	  CHECK_MODELS="$(E80_CHECK_MODELS)" || status=1; \
	exit $$status

view-files:
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/stack
	@for session in $(VIEW_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  echo "views: $$mode at $$corner"; \
	  $(PNR_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views.tcl \
	    > $(VIEWS_DIR)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	done
	cp $(PNR_DIR)/$(VIEW_STAGE).odb $(VIEWS_DIR)/$(TOP).odb
	cp $(PNR_DIR)/final.def $(VIEWS_DIR)/$(TOP).def
	cp $(PNR_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(STACK_FILES) $(VIEWS_DIR)/stack/
	$(PYTHON) scripts/pin_order.py $(PNR_DIR)/final.def --out $(VIEWS_DIR)/$(TOP).pins.csv
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(VIEWS_DIR)/$(TOP).v --out $(CHECKS_DIR)/views_scan \
	  $(addprefix --model ,$(CHECK_MODELS)) > $(VIEWS_DIR)/scan_shift.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/scan_shift.log; exit 1; }
	{ echo "# chain, place from scan_in, flop (scripts/scan_shift.py on $(TOP).v)"; \
	  cat $(CHECKS_DIR)/views_scan/chains.txt; } > $(VIEWS_DIR)/$(TOP).scan_chains.txt
	$(PYTHON) scripts/grid_ir_report.py --def $(PNR_DIR)/final.def --lef $(STACK_DIR)/asap7_tech_m7.lef --signoff $(VIEW_SIGNOFF) --macro $(MACRO_NAMES) \
	  --sources $(VIEW_SOURCES) --record runs/signoff.csv --name $(VIEW_NAME) > $(VIEWS_DIR)/grid_ir.txt \
	  || { cat $(VIEWS_DIR)/grid_ir.txt; exit 1; }
	@for kind in lef liberty spef; do \
	  READBACK_KIND=$$kind VIEWS_DIR=$(VIEWS_DIR) STACK_DIR=$(STACK_DIR) FLOW_HOME=$(FLOW_HOME) \
	  READBACK_MACROS="$(MACRO_NAMES)" \
	    $(PNR) scripts/views_readback.tcl > $(VIEWS_DIR)/readback_$$kind.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/readback_$$kind.log; exit 1; }; \
	done
	grep -h '^readback:' $(VIEWS_DIR)/readback_*.log > $(VIEWS_DIR)/readback.txt
	@cat $(VIEWS_DIR)/readback.txt
	@status=0; \
	$(MAKE) --no-print-directory view-arcs || status=1; \
	$(PYTHON) scripts/views_manifest.py $(VIEWS_DIR) --out $(VIEWS_DIR)/MANIFEST.txt || status=1; \
	exit $$status

# PORT ARCS OF THE VIEWS
# Each view and the block are timed in sessions of their own under the same
# bare constraints. port_arcs.txt begins with the largest difference of each
# mode and corner and the verdict, and goes on with every port.
VIEW_ARC_LOGS = $(foreach session,$(VIEW_ARC_SESSIONS),$(foreach of,block model, \
  $(VIEWS_DIR)/port_arcs_$(of)_$(subst :,_,$(session)).log))

.PHONY: view-arcs
view-arcs:
	@rm -f $(VIEWS_DIR)/port_arcs.txt $(VIEWS_DIR)/port_arcs_*.log
	@for session in $(VIEW_ARC_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  for of in block model; do \
	    log=$(VIEWS_DIR)/port_arcs_$${of}_$${mode}_$$corner.log; \
	    $(PNR_ENV) PORT_ARCS_OF=$$of PORT_ARCS_MODE=$$mode PORT_ARCS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	      $(PNR) scripts/port_arcs.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -h '^port_arcs: done' $$log | sed "s/^port_arcs:/port_arcs: $$of $$mode at $$corner/"; \
	  done; \
	done
	@$(PYTHON) scripts/port_arcs.py --tolerance $(VIEW_ARC_TOLERANCE) \
	  --pessimism $(VIEW_ARC_PESSIMISM) $(VIEW_ARC_LOGS) > $(VIEWS_DIR)/port_arcs.txt; \
	status=$$?; sed '/^$$/q' $(VIEWS_DIR)/port_arcs.txt; exit $$status
