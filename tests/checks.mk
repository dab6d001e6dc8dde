# PROJECT CHECKS
# Checks that sign-off does not make. Inputs default to the routed files and
# can be pointed at earlier stages, such as build/pnr/4_place.v.
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
STA_EXE   ?= openroad

CHECKS_DIR      ?= build/checks
CHECK_NETLIST   ?= build/pnr/final.v
CHECK_DEF       ?= build/pnr/final.def
CHECK_SPEF      ?= build/pnr/7_route.spef
CHECK_CORNERS   ?= slow typical fast
CHECK_MODELS    ?= rtl/macro/ICGx1_ASAP7_75t_L.sv rtl/macro/fakeregfile_128x64.sv

SCAN_NETLIST    ?= $(CHECK_NETLIST)
FEED_NETLIST    ?= $(CHECK_NETLIST)
SLVT_DESIGN     ?= $(CHECK_DEF)
SLVT_LIMIT_PCT  ?= 25

.PHONY: checks scan-sim slvt port-registers feedthrough deep-table
checks: scan-sim xcheck slvt port-registers feedthrough deep-table

include tools/xcheck.mk

# SCAN SHIFT
scan-sim:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan \
	  $(addprefix --model ,$(CHECK_MODELS))

# THRESHOLD FLAVOURS
slvt:
	$(PYTHON) scripts/slvt_share.py $(SLVT_DESIGN) --limit-pct $(SLVT_LIMIT_PCT)

# PORT REGISTER CLOCKS
# One timer session for each corner, because the arrivals are read per corner.
port-registers:
	@mkdir -p $(CHECKS_DIR)/port_registers
	@for corner in $(CHECK_CORNERS); do \
	  PORT_DEF=$(CHECK_DEF) PORT_SPEF=$(CHECK_SPEF) PORT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) UCLK_PERIOD=$(UCLK_PERIOD) \
	  PORT_MACROS="$(MACRO_NAMES)" \
	  PORT_REPORT=$(CHECKS_DIR)/port_registers/$$corner.rpt \
	    $(STA_EXE) -no_init -no_splash -exit scripts/port_registers.tcl \
	    > $(CHECKS_DIR)/port_registers/$$corner.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/port_registers/$$corner.log; exit 1; }; \
	  cat $(CHECKS_DIR)/port_registers/$$corner.rpt; \
	done

# RING FEED-THROUGH
feedthrough:
	$(PYTHON) scripts/feedthrough_check.py $(FEED_NETLIST)

# DEEP TABLE
# The bench's deep run at 80 entries, where reads can hold more entries than there are
# read-return slots. Sign-off runs the bench at 48 only, so the run is made on copies of
# the top and the bench constants with N_ENTRIES changed.
DEEP_DIR     ?= $(CHECKS_DIR)/deep
DEEP_ENTRIES ?= 80
DEEP_PLUSARGS ?= +test=deep
DESIGN_JSON   ?= design.json
DEEP_SOURCES  = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')
DEEP_TOP      = $(filter %rtl/home_agent.sv,$(DEEP_SOURCES))
DEEP_CONSTS   = $(filter %tb/ha_bench_pkg.sv,$(DEEP_SOURCES))
DEEP_FILES    = $(patsubst $(DEEP_TOP),$(DEEP_DIR)/home_agent.sv,$(patsubst $(DEEP_CONSTS),$(DEEP_DIR)/ha_bench_pkg.sv,$(DEEP_SOURCES)))

.PHONY: deep-table
deep-table:
	@mkdir -p $(DEEP_DIR)
	@sed 's/\(parameter int N_ENTRIES = \)48\b/\1$(DEEP_ENTRIES)/' $(DEEP_TOP) > $(DEEP_DIR)/home_agent.sv
	@sed 's/\(localparam int N_ENTRIES *= \)48;/\1$(DEEP_ENTRIES);/' $(DEEP_CONSTS) > $(DEEP_DIR)/ha_bench_pkg.sv
	@grep -q 'parameter int N_ENTRIES = $(DEEP_ENTRIES)$$' $(DEEP_DIR)/home_agent.sv \
	  || { echo "deep-table: N_ENTRIES = 48 not found in rtl/home_agent.sv"; exit 1; }
	@grep -q 'localparam int N_ENTRIES *= $(DEEP_ENTRIES);' $(DEEP_DIR)/ha_bench_pkg.sv \
	  || { echo "deep-table: N_ENTRIES = 48 not found in tb/ha_bench_pkg.sv"; exit 1; }
	$(MAKE) --no-print-directory -f tools/tools.mk sim SIM_DIR=$(DEEP_DIR) SIM_NAME=run \
	  SIM_FILES="$(DEEP_FILES)" SIM_PLUSARGS="$(DEEP_PLUSARGS)"
	@tail -1 $(DEEP_DIR)/run/sim.log | grep -qx 'BENCH PASS' \
	  || { echo "deep-table: the run did not end with BENCH PASS, see $(DEEP_DIR)/run/sim.log"; exit 1; }
