# THE 900 MHZ GRADE: home_agent_7200
# Release 1.1's sources (the patched copy that make eco-src writes) built
# by the same stages at uclk 1111 ps, with the grade's settings by stage in
# flow/settings_7200.tcl, in build/g7200. Each target runs the block's own
# target with the grade's folders and settings.
G7200_DIR      ?= build/g7200
G7200_PERIOD    = 1111
G7200_DESIGN    = $(G7200_DIR)/design.json
G7200_PNR_DIR   = $(G7200_DIR)/pnr
G7200_SYNTH_DIR = $(G7200_DIR)/synth
G7200_SETTINGS  = flow/settings_7200.tcl
G7200_CONFIG    = signoff/$(TOP)_7200.toml
G7200_SIGNOFF   = $(SIGNOFF_OUT)-7200

G7200_VARS = PNR_DIR=$(G7200_PNR_DIR) PNR_NETLIST=$(G7200_SYNTH_DIR)/$(TOP).v \
  PNR_SETTINGS=$(G7200_SETTINGS) SYNTH_DIR=$(G7200_SYNTH_DIR) RTL_FILES="$(ECO_RTL)" \
  UCLK_PERIOD=$(G7200_PERIOD) POWER_INCLUDE=signoff/$(TOP)_7200.power.toml

.PHONY: g7200-src g7200-synth g7200-place g7200-groute g7200-cts g7200-route g7200-final \
  g7200-bench g7200-early g7200-equiv g7200-equiv-final g7200-checks g7200-signoff \
  g7200-bump-offset-ir g7200-views g7200-report

# The grade's design description: release 1.1's, with uclk at 1.111 ns and
# every bench run at that period.
g7200-src: eco-src
	@mkdir -p $(G7200_DIR)
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC) --out $(G7200_DESIGN).new \
	  --period uclk=1.111 $(addprefix --plusarg ,$(ECO_PLUSARGS) +period_ns=1.111)
	@cmp -s $(G7200_DESIGN).new $(G7200_DESIGN) && rm $(G7200_DESIGN).new || mv $(G7200_DESIGN).new $(G7200_DESIGN)

g7200-synth: g7200-src
	$(MAKE) --no-print-directory synth $(G7200_VARS)

g7200-place: g7200-synth
	$(MAKE) --no-print-directory place $(G7200_VARS)

g7200-groute: g7200-synth
	$(MAKE) --no-print-directory groute $(G7200_VARS)

g7200-cts: g7200-synth
	$(MAKE) --no-print-directory cts $(G7200_VARS)

g7200-route: g7200-synth
	$(MAKE) --no-print-directory route $(G7200_VARS)

g7200-final: g7200-synth
	$(MAKE) --no-print-directory final $(G7200_VARS)

# CI's part: the bench at 900 MHz, the early run on the placed layout and
# the equivalence of the placed netlist with release 1.1's sources.
g7200-bench: g7200-src
	$(SIGNOFF) run $(G7200_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(G7200_SIGNOFF)-bench

g7200-early: g7200-place
	$(SIGNOFF) run $(G7200_CONFIG) -j $(SIGNOFF_CORES) --early $(G7200_PNR_DIR)/4_place.def --out $(G7200_SIGNOFF)-early

g7200-equiv: g7200-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(G7200_PNR_DIR)/4_place.v EQUIV_NAME=g7200_place \
	  $(G7200_VARS)

g7200-equiv-final: g7200-final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(G7200_PNR_DIR)/final.v EQUIV_NAME=g7200_final \
	  $(G7200_VARS)

# The project's own checks on the grade's layout, and the table of its
# spare cell groups (runs/spare_cells_7200.csv, generated here).
g7200-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(G7200_DIR)/checks CHECK_NETLIST=$(G7200_PNR_DIR)/final.v \
	  CHECK_DEF=$(G7200_PNR_DIR)/final.def CHECK_SPEF=$(G7200_PNR_DIR)/7_route.spef \
	  DESIGN_JSON=$(G7200_DESIGN) DEEP_PLUSARGS="+test=deep $(ECO_PLUSARGS) +period_ns=1.111" \
	  XCHECK_DIR=$(G7200_DIR)/checks/xcheck XCHECK_RTL="$(ECO_RTL)" UCLK_PERIOD=$(G7200_PERIOD) || status=1; \
	$(PYTHON) scripts/grid_share.py --def $(G7200_PNR_DIR)/final.def || status=1; \
	$(PYTHON) scripts/spare_cells.py --def $(G7200_PNR_DIR)/final.def --added $(G7200_PNR_DIR)/spares.csv \
	  --csv runs/spare_cells_7200.csv || status=1; \
	exit $$status

# The grade's sign-off run, its equivalence, its own checks and its drop at
# the worst bump offset.
g7200-signoff: g7200-final
	@status=0; \
	$(SIGNOFF) run $(G7200_CONFIG) -j $(SIGNOFF_CORES) --out $(G7200_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory g7200-equiv-final || status=1; \
	$(MAKE) --no-print-directory g7200-checks || status=1; \
	$(MAKE) --no-print-directory g7200-bump-offset-ir || status=1; \
	exit $$status

# The feed points at the worst offset of the bump rule, from the grade's
# nominal points and straps, then sign-off's drop on them alone.
g7200-bump-offset-ir: g7200-final
	$(PYTHON) scripts/bump_offset.py --across 1.25 --along 2.5 --sources signoff/$(TOP)_7200.power.toml \
	  --def $(G7200_PNR_DIR)/final.def --out signoff/$(TOP)_7200_bump_offset.power.toml
	$(SIGNOFF) run signoff/$(TOP)_7200_bump_offset.toml -j $(SIGNOFF_CORES) --only ir \
	  --out $(G7200_SIGNOFF)-bump-offset

# Four more draws of sign-off's DRC windows on the grade's layout, beside
# the recorded run's, and the windows that they cover together.
.PHONY: g7200-drc-draws
g7200-drc-draws: g7200-final
	$(MAKE) --no-print-directory drc-seeds DRC_CONFIG=$(G7200_CONFIG) DRC_OUT=$(G7200_SIGNOFF)-drc-seed \
	  DRC_RECORDED=$(G7200_SIGNOFF)/drc DRC_DEF=$(G7200_PNR_DIR)/final.def DRC_CSV=runs/drc_windows_7200.csv

# The grade's picture and its figures beside release 1.1's, for the
# records: doc/layout_7200.png and runs/grade_comparison.rst (generated).
.PHONY: g7200-picture g7200-compare
g7200-picture:
	$(MAKE) --no-print-directory release-picture RELEASE_DEF=$(G7200_PNR_DIR)/final.def \
	  RELEASE_PNG=doc/layout_7200.png

g7200-compare:
	$(PYTHON) scripts/compare_runs.py $(SIGNOFF_OUT)-eco/report.json $(G7200_SIGNOFF)/report.json \
	  $(SIGNOFF_OUT)-7200-eco/report.json \
	  --names "release 1.1, 800 MHz" "release 1.2, 900 MHz" "release 1.3, 900 MHz" \
	  --out runs/grade_comparison.rst
