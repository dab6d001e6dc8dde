# RELEASE 1.3: METAL-ONLY ECO OF THE 900 MHZ GRADE
# Release 1.1's patched copy gets a further RTL and bench patch in a copy of
# its own, which is synthesised as the reference of the change. The layout
# stage edits release 1.2's routed database, which the grade's stages still
# build, with the spare cells placed in it: only metal and vias change.
E7200_DIR       ?= build/e7200
E7200_SRC        = $(E7200_DIR)/src
E7200_PNR_DIR    = $(E7200_DIR)/pnr
E7200_SYNTH_DIR  = $(E7200_DIR)/synth
E7200_PATCHES    = eco/rtl_7200.patch eco/bench_7200.patch
E7200_DESIGN     = $(E7200_DIR)/design.json
E7200_RTL        = $(addprefix $(E7200_SRC)/,$(RTL_FILES))
E7200_PLUSARGS   = +cases=$(E7200_SRC)/tests/cases +period_ns=1.111
E7200_CONFIG     = signoff/$(TOP)_7200_eco.toml
E7200_SIGNOFF    = $(SIGNOFF_OUT)-7200-eco
E7200_START_DIR  = $(G7200_PNR_DIR)
E7200_BASE       = eco/base_7200.fingerprint

E7200_VARS = PNR_DIR=$(E7200_PNR_DIR) PNR_SETTINGS=$(G7200_SETTINGS) SYNTH_DIR=$(E7200_SYNTH_DIR) \
  RTL_FILES="$(E7200_RTL)" UCLK_PERIOD=$(G7200_PERIOD) POWER_INCLUDE=signoff/$(TOP)_7200.power.toml

.PHONY: e7200-src e7200-synth e7200-bench e7200-early e7200-equiv e7200-fingerprint \
  e7200-final e7200-layout e7200-timing e7200-equiv-final e7200-checks e7200-signoff \
  e7200-bump-offset-ir e7200-drc-draws e7200-picture e7200-compare e7200-fingerprint-test

# The copy starts from release 1.1's patched copy, so the 1.1 patches stay
# as they are and the new ones apply on top of them.
e7200-src: eco-src
	@rm -rf $(E7200_SRC).new && mkdir -p $(E7200_SRC).new
	@cp -r $(ECO_SRC)/. $(E7200_SRC).new/
	@for patch in $(E7200_PATCHES); do \
	  patch -d $(E7200_SRC).new -p1 --quiet --no-backup-if-mismatch < $$patch \
	    || { echo "e7200-src: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(E7200_SRC) && rsync -rc --delete $(E7200_SRC).new/ $(E7200_SRC)/ && rm -rf $(E7200_SRC).new
	$(PYTHON) scripts/eco_design.py design.json $(E7200_SRC) --out $(E7200_DESIGN).new --period uclk=1.111 \
	  $(addprefix --plusarg ,$(E7200_PLUSARGS))
	@cmp -s $(E7200_DESIGN).new $(E7200_DESIGN) && rm $(E7200_DESIGN).new || mv $(E7200_DESIGN).new $(E7200_DESIGN)
	@echo "e7200-src: $(ECO_PATCHES) $(E7200_PATCHES) applied in $(E7200_SRC)"

e7200-synth: e7200-src
	$(MAKE) --no-print-directory synth $(E7200_VARS)

e7200-bench: e7200-src
	$(SIGNOFF) run $(E7200_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(E7200_SIGNOFF)-bench

# The patched copy has no layout of its own before the ECO, so CI places
# its synthesized netlist with the grade's settings for the early run.
e7200-place: e7200-synth
	$(MAKE) --no-print-directory place $(E7200_VARS) PNR_NETLIST=$(E7200_SYNTH_DIR)/$(TOP).v \
	  PNR_DIR=$(E7200_DIR)/early

e7200-early: e7200-place
	$(SIGNOFF) run $(E7200_CONFIG) -j $(SIGNOFF_CORES) --early $(E7200_DIR)/early/4_place.def \
	  --out $(E7200_SIGNOFF)-early

e7200-equiv: e7200-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(E7200_SYNTH_DIR)/$(TOP).v EQUIV_NAME=e7200_synth \
	  $(E7200_VARS)

# FINGERPRINT OF RELEASE 1.2'S BASE
# Written once from the released grade and committed; the ECO stage checks
# the rebuilt start against it before it changes anything.
e7200-fingerprint: g7200-final
	$(PYTHON_EXE) scripts/base_fingerprint.py --def $(G7200_PNR_DIR)/final.def \
	  --gds $(G7200_PNR_DIR)/final.gds --out $(E7200_BASE)

# THE ECO STAGE
e7200-final: g7200-final e7200-synth
	$(MAKE) --no-print-directory e7200-layout $(E7200_VARS)

e7200-layout: export ECO_START = $(E7200_START_DIR)/8_eco.odb
e7200-layout: export ECO_START_DEF = $(E7200_START_DIR)/final.def
e7200-layout: export ECO_START_GDS = $(E7200_START_DIR)/final.gds
e7200-layout: export ECO_BASE = $(E7200_BASE)
e7200-layout: export ECO_PYTHON = $(PYTHON_EXE)
e7200-layout: export FLOW_HOME := $(FLOW_HOME)
e7200-layout:
	$(call pnr_stage,9_eco, \
	  $(FLOW_COMMON) eco/layout_7200.tcl $(E7200_START_DIR)/8_eco.odb $(E7200_START_DIR)/final.def \
	    $(E7200_START_DIR)/final.gds $(E7200_BASE) scripts/base_fingerprint.py scripts/eco_find.py $(PNR_SDC), \
	  eco/layout_7200.tcl, $(PNR_DIR)/9_eco.odb)
	@cat $(PNR_DIR)/9_eco_summary.rpt
	$(MAKE) --no-print-directory e7200-timing
	$(gds_stream)

# Both sign-off modes, each in a session of its own, at SS and FF.
e7200-timing:
	@status=0; \
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode ECO_MODE=$$mode $(PNR_ENV) $(PNR) eco/timing_7200.tcl \
	    > $(PNR_LOGS)/9_eco_timing_$$mode.log 2>&1 || status=1; \
	  grep -h '^ECO timing' $(PNR_LOGS)/9_eco_timing_$$mode.log || status=1; \
	done; \
	test $$status -eq 0 || echo "e7200-timing: negative slack or a failed run, see $(PNR_LOGS)/9_eco_timing_*.log"; \
	exit $$status

# The ECO's netlist is proved equal to the patched sources in two steps:
# the patched copy's synthesis against the sources (e7200-equiv), then the
# ECO's netlist against that synthesis. The spare flop that holds FREEZE
# takes the RTL register's name in the checker's copy, so that the two are
# paired by name.
e7200-equiv-final: e7200-final e7200-equiv
	@freeze=$$(awk -F, '$$5 == "freeze" && $$2 ~ /^SDFH/ {print $$1}' $(E7200_PNR_DIR)/9_eco_spares.csv); \
	test -n "$$freeze" || { echo "e7200-equiv-final: no FREEZE flop in 9_eco_spares.csv"; exit 1; }; \
	$(MAKE) --no-print-directory equiv-netlists EQUIV_NETLIST=$(E7200_PNR_DIR)/final.v EQUIV_NAME=e7200_final \
	  EQUIV_GOLDEN=$(E7200_SYNTH_DIR)/$(TOP).v EQUIV_RENAME=$$freeze:u_cfg_regs.control_freeze $(E7200_VARS)

# The project's own checks on the ECO's layout, and its scan chains
# against release 1.2's (make g7200-checks writes those).
e7200-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(E7200_DIR)/checks CHECK_NETLIST=$(E7200_PNR_DIR)/final.v \
	  CHECK_DEF=$(E7200_PNR_DIR)/final.def CHECK_SPEF=$(E7200_PNR_DIR)/9_eco.spef \
	  DESIGN_JSON=$(E7200_DESIGN) DEEP_PLUSARGS="+test=deep $(E7200_PLUSARGS)" \
	  XCHECK_DIR=$(E7200_DIR)/checks/xcheck XCHECK_RTL="$(E7200_RTL)" UCLK_PERIOD=$(G7200_PERIOD) || status=1; \
	$(PYTHON) scripts/grid_share.py --def $(E7200_PNR_DIR)/final.def --lef $(STACK_DIR)/asap7_tech_m7.lef || status=1; \
	$(PYTHON) scripts/spare_cells.py --def $(E7200_PNR_DIR)/final.def --added $(G7200_PNR_DIR)/spares.csv \
	  --used $(E7200_PNR_DIR)/9_eco_spares.csv --csv runs/spare_cells_7200_eco.csv || status=1; \
	if cmp -s $(E7200_DIR)/checks/scan/chains.txt $(G7200_DIR)/checks/scan/chains.txt; then \
	  echo "e7200-checks: the scan chains hold the same flops in the same order as release 1.2's"; \
	else \
	  echo "e7200-checks: FAIL, the scan chains differ from release 1.2's"; status=1; \
	fi; \
	exit $$status

# Release 1.3 is recorded in runs/signoff.csv; E7200_RECORD=--record records it again.
E7200_RECORD ?=
e7200-signoff: e7200-final
	@status=0; \
	$(SIGNOFF) run $(E7200_CONFIG) -j $(SIGNOFF_CORES) $(E7200_RECORD) --out $(E7200_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory e7200-equiv-final || status=1; \
	$(MAKE) --no-print-directory e7200-checks || status=1; \
	$(MAKE) --no-print-directory e7200-bump-offset-ir || status=1; \
	exit $$status

# The drop at the worst bump offset, with the grade's offset feed points.
e7200-bump-offset-ir: e7200-final
	$(SIGNOFF) run signoff/$(TOP)_7200_eco_bump_offset.toml -j $(SIGNOFF_CORES) --only ir \
	  --out $(E7200_SIGNOFF)-bump-offset

# The change on the layout: changed nets and used spare cells, the rest of
# the nets hidden (doc/layout_7200_eco.png).
e7200-picture:
	@mkdir -p build/picture
	STACK_DIR=$(STACK_DIR) FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(E7200_PNR_DIR)/final.def \
	  PICTURE_NETS=$(E7200_PNR_DIR)/9_eco_nets.txt PICTURE_CELLS=$(E7200_PNR_DIR)/9_eco_spares.csv \
	  PICTURE_PNG=build/picture/eco_7200.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash -exit scripts/eco_picture.tcl > build/picture/eco_7200.log 2>&1
	magick build/picture/eco_7200.png -resize 1000x -colors 64 PNG8:doc/layout_7200_eco.png

e7200-compare: g7200-compare

# The start check seen to fail: the ECO stage on a start with one cell
# moved by one site must stop at the fingerprint, before any change.
E7200_MOVED = $(E7200_DIR)/moved-start
e7200-fingerprint-test: g7200-final
	@mkdir -p $(E7200_MOVED)/logs
	ECO_START=$(G7200_PNR_DIR)/8_eco.odb $(PNR_ENV) RESULTS_DIR=$(E7200_MOVED) $(PNR) eco/move_one_cell.tcl \
	  > $(E7200_MOVED)/logs/move.log 2>&1 || { tail $(E7200_MOVED)/logs/move.log; exit 1; }
	@grep '^moved' $(E7200_MOVED)/logs/move.log
	@cp $(G7200_PNR_DIR)/7_route.spef $(G7200_PNR_DIR)/final.def $(G7200_PNR_DIR)/final.gds $(E7200_MOVED)/
	@if $(MAKE) --no-print-directory e7200-layout $(E7200_VARS) E7200_START_DIR=$(E7200_MOVED) \
	     PNR_DIR=$(E7200_DIR)/moved-eco > $(E7200_MOVED)/logs/eco.log 2>&1; then \
	  echo "e7200-fingerprint-test: the stage took a start with a moved cell"; exit 1; \
	fi
	@grep -h 'base_fingerprint\|FLOW-ERROR' $(E7200_DIR)/moved-eco/logs/9_eco.log
	@echo "e7200-fingerprint-test: the stage refused the moved start, as it must"

# THE COUNTER WRAP
# Sign-off's bench may not reach into the block, so the wrap case runs from
# a top of its own that preloads the five counters just below 2^32.
E7200_BENCH_FILES = $(shell test -f $(E7200_DESIGN) && $(PYTHON) -c 'import json, sys; \
  d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(E7200_DESIGN))
.PHONY: e7200-wrap
e7200-wrap: e7200-src
	$(MAKE) --no-print-directory sim SIM_DIR=$(E7200_DIR)/sim SIM_TOP=ha_counter_wrap_tb \
	  SIM_FILES="$(E7200_BENCH_FILES) $(E7200_SRC)/tb/ha_counter_wrap_tb.sv" \
	  SIM_PLUSARGS="+test=control +case=10 $(E7200_PLUSARGS)"
	@find $(E7200_DIR)/sim -name sim.log -path '*ha_counter_wrap_tb*' | xargs grep -h 'every counter wrapped' \
	  || { echo "e7200-wrap: no counter wrapped"; exit 1; }

# Slack at the loads of the changed nets before and after the ECO, for the
# run record (runs/eco_7200_paths.csv, generated here).
.PHONY: e7200-paths
e7200-paths:
	@mkdir -p $(E7200_DIR)/paths
	PATHS_DB=$(E7200_PNR_DIR)/9_eco.odb PATHS_SPEF=$(E7200_PNR_DIR)/9_eco.spef \
	  PATHS_NETS=$(E7200_PNR_DIR)/9_eco_nets.txt PATHS_PINS=$(E7200_DIR)/paths/pins.txt \
	  PATHS_OUT=$(E7200_DIR)/paths/after.txt $(PNR_ENV) PNR_SETTINGS=$(G7200_SETTINGS) \
	  $(PNR) eco/paths_7200.tcl > $(E7200_DIR)/paths/after.log 2>&1 || { tail $(E7200_DIR)/paths/after.log; exit 1; }
	PATHS_DB=$(G7200_PNR_DIR)/8_eco.odb PATHS_SPEF=$(G7200_PNR_DIR)/7_route.spef \
	  PATHS_PINS=$(E7200_DIR)/paths/pins.txt PATHS_OUT=$(E7200_DIR)/paths/before.txt \
	  $(PNR_ENV) PNR_SETTINGS=$(G7200_SETTINGS) \
	  $(PNR) eco/paths_7200.tcl > $(E7200_DIR)/paths/before.log 2>&1 || { tail $(E7200_DIR)/paths/before.log; exit 1; }
	$(PYTHON) scripts/eco_paths.py $(E7200_DIR)/paths/before.txt $(E7200_DIR)/paths/after.txt \
	  --csv runs/eco_7200_paths.csv

# DRC DRAWS OVER THE CHANGE
# Further draws of sign-off's DRC windows on the ECO's layout, beside the
# recorded run's, until every window that holds a changed wire has been
# drawn (the script fails while one is not).
E7200_DRC_SEEDS ?= $(shell seq 11 28)
.PHONY: e7200-drc-draws
e7200-drc-draws: e7200-final
	$(MAKE) --no-print-directory drc-seeds DRC_SEEDS="$(E7200_DRC_SEEDS)" DRC_CONFIG=$(E7200_CONFIG) \
	  DRC_OUT=$(E7200_SIGNOFF)-drc-seed DRC_RECORDED=$(E7200_SIGNOFF)/drc DRC_DEF=$(E7200_PNR_DIR)/final.def \
	  DRC_CSV=runs/drc_windows_7200_eco.csv \
	  DRC_EXTRA="--changed-nets $(E7200_PNR_DIR)/9_eco_nets.txt --changed-csv runs/drc_changed_windows_7200_eco.csv"
