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

# The whole sign-off run, then the project's own checks on the same layout.
# Both always run, and the target fails if either does.
signoff: final
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)-full || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(PYTHON) scripts/grid_share.py --def $(PNR_DIR)/final.def || status=1; \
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
CI_STEPS = function place equiv tree-checks early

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
# LEF, netlist and SDC come with the slow corner's session, a Liberty view
# and SPEF with each corner's, and the GDS is the routed one. The pin order
# and the grid's track shares go with them.
VIEWS_DIR     ?= build/views
VIEW_CORNERS  ?= SS TT FF

.PHONY: views
views: final
	@mkdir -p $(VIEWS_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner"; \
	  $(PNR_ENV) VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views.tcl \
	    > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(PNR_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	$(PYTHON) scripts/pin_order.py $(PNR_DIR)/final.def --out $(VIEWS_DIR)/$(TOP).pins.csv
	$(PYTHON) scripts/grid_share.py --def $(PNR_DIR)/final.def > $(VIEWS_DIR)/grid_share.txt
	@ls $(VIEWS_DIR)
