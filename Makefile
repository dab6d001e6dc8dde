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

# The whole sign-off run, then the project's own checks on the same layout,
# for release 1.0 and then for the ECO of release 1.1 on it, the drop of
# release 1.1 at the worst bump offset allowed, then the same for the
# 900 MHz grade and for release 1.3, its metal-only ECO, whose run is
# recorded. Every part runs, and the target fails if any does.
signoff: final
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)-full || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(PYTHON) scripts/grid_share.py --def $(PNR_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory bump-offset-ir || status=1; \
	$(MAKE) --no-print-directory g7200-signoff || status=1; \
	$(MAKE) --no-print-directory e7200-signoff || status=1; \
	exit $$status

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
# Every step runs, and the summary counts them, so one failure does not hide the next.
CI_STEPS = function eco-bench place equiv tree-checks early g7200-bench g7200-place g7200-equiv g7200-early \
  e7200-bench e7200-wrap e7200-equiv e7200-early

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); failures="$$failures $$step"; fi; \
	done; \
	echo "failed steps:$${failures:- none}"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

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
# then the 900 MHz grade's in build/views-7200 and release 1.3's in
# build/views-7200-eco. view-files takes any layout folder and its last
# stage.
VIEW_STAGE   ?= 8_eco
VIEW_NAME    ?= $(TOP)
VIEW_SOURCES ?= signoff/$(TOP).power.toml
export VIEW_STAGE

.PHONY: views view-files
views: eco-final g7200-final e7200-final
	@status=0; \
	$(MAKE) --no-print-directory view-files PNR_DIR=$(ECO_PNR_DIR) VIEW_STAGE=9_eco \
	  VIEW_SIGNOFF=$(SIGNOFF_OUT)-eco VIEW_NAME=$(TOP)_eco || status=1; \
	$(MAKE) --no-print-directory view-files PNR_DIR=$(G7200_PNR_DIR) PNR_SETTINGS=$(G7200_SETTINGS) \
	  VIEWS_DIR=build/views-7200 CHECKS_DIR=$(G7200_DIR)/checks VIEW_SIGNOFF=$(G7200_SIGNOFF) \
	  VIEW_NAME=$(TOP)_7200 VIEW_SOURCES=signoff/$(TOP)_7200.power.toml || status=1; \
	$(MAKE) --no-print-directory view-files PNR_DIR=$(E7200_PNR_DIR) PNR_SETTINGS=$(G7200_SETTINGS) \
	  VIEW_STAGE=9_eco VIEWS_DIR=build/views-7200-eco CHECKS_DIR=$(E7200_DIR)/checks \
	  VIEW_SIGNOFF=$(E7200_SIGNOFF) VIEW_NAME=$(TOP)_7200_eco VIEW_SOURCES=signoff/$(TOP)_7200.power.toml \
	  || status=1; \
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
	$(PYTHON) scripts/grid_ir_report.py --def $(PNR_DIR)/final.def --signoff $(VIEW_SIGNOFF) \
	  --sources $(VIEW_SOURCES) --record runs/signoff.csv --name $(VIEW_NAME) > $(VIEWS_DIR)/grid_ir.txt \
	  || { cat $(VIEWS_DIR)/grid_ir.txt; exit 1; }
	@for kind in lef liberty spef; do \
	  READBACK_KIND=$$kind VIEWS_DIR=$(VIEWS_DIR) STACK_DIR=$(STACK_DIR) FLOW_HOME=$(FLOW_HOME) \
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
