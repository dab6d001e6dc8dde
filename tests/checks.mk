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

.PHONY: checks scan-sim slvt port-registers feedthrough
checks: scan-sim xcheck slvt port-registers feedthrough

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
	  PORT_DEF=$(CHECK_DEF) PORT_SPEF=$(CHECK_SPEF) PORT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	  PORT_REPORT=$(CHECKS_DIR)/port_registers/$$corner.rpt \
	    $(STA_EXE) -no_init -no_splash -exit scripts/port_registers.tcl \
	    > $(CHECKS_DIR)/port_registers/$$corner.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/port_registers/$$corner.log; exit 1; }; \
	  cat $(CHECKS_DIR)/port_registers/$$corner.rpt; \
	done

# RING FEED-THROUGH
feedthrough:
	$(PYTHON) scripts/feedthrough_check.py $(FEED_NETLIST)
