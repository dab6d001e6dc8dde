# RELEASE 2.0: FULL-LAYER REVISION OF THE 900 MHZ GRADE (home_agent_7200_b0)
# Release 1.3's patched copy gets one further RTL patch, b0/rtl.patch, in a
# copy of its own: each register-file port's clock is gated by its enable.
# The copy is laid out afresh by the grade's stages with the revision's
# settings (flow/settings_b0.tcl, on top of the grade's), in build/b0.
B0_DIR       ?= build/b0
B0_SRC        = $(B0_DIR)/src
B0_PNR_DIR    = $(B0_DIR)/pnr
B0_SYNTH_DIR  = $(B0_DIR)/synth
B0_PATCHES    = b0/rtl.patch
B0_DESIGN     = $(B0_DIR)/design.json
B0_RTL        = $(addprefix $(B0_SRC)/,$(RTL_FILES))
B0_PLUSARGS   = +cases=$(B0_SRC)/tests/cases +period_ns=1.111
# The macro model that checks the gates at every access stands in for the
# plain one in every bench run (tb/ha_gate_check.sv).
B0_BENCH_FILES_ADDED = rtl/macro/fakeregfile_128x64.sv=tb/ha_gate_check.sv
B0_SETTINGS   = flow/settings_b0.tcl
B0_CONFIG     = signoff/$(TOP)_7200_b0.toml
B0_SIGNOFF    = $(SIGNOFF_OUT)-7200-b0

B0_VARS = PNR_DIR=$(B0_PNR_DIR) PNR_NETLIST=$(B0_SYNTH_DIR)/$(TOP).v \
  PNR_SETTINGS=$(B0_SETTINGS) PNR_SETTINGS_DEPS=$(G7200_SETTINGS) SYNTH_DIR=$(B0_SYNTH_DIR) \
  RTL_FILES="$(B0_RTL)" UCLK_PERIOD=$(G7200_PERIOD) POWER_INCLUDE=signoff/$(TOP)_7200.power.toml

.PHONY: b0-src b0-synth b0-place b0-groute b0-cts b0-route b0-final b0-bench b0-early b0-equiv \
  b0-equiv-final b0-checks b0-signoff b0-bump-offset-ir

# The copy starts from release 1.3's patched copy, so every earlier patch
# stays as it is and this one applies on top.
b0-src: e7200-src
	@rm -rf $(B0_SRC).new && mkdir -p $(B0_SRC).new
	@cp -r $(E7200_SRC)/. $(B0_SRC).new/
	@for patch in $(B0_PATCHES); do \
	  patch -d $(B0_SRC).new -p1 --quiet --no-backup-if-mismatch < $$patch \
	    || { echo "b0-src: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(B0_SRC) && rsync -rc --delete $(B0_SRC).new/ $(B0_SRC)/ && rm -rf $(B0_SRC).new
	$(PYTHON) scripts/eco_design.py design.json $(B0_SRC) --out $(B0_DESIGN).new --period uclk=1.111 \
	  $(addprefix --plusarg ,$(B0_PLUSARGS)) $(addprefix --bench-file ,$(B0_BENCH_FILES_ADDED))
	@cmp -s $(B0_DESIGN).new $(B0_DESIGN) && rm $(B0_DESIGN).new || mv $(B0_DESIGN).new $(B0_DESIGN)
	@echo "b0-src: $(ECO_PATCHES) $(E7200_PATCHES) $(B0_PATCHES) applied in $(B0_SRC)"

b0-synth: b0-src
	$(MAKE) --no-print-directory synth $(B0_VARS)

b0-place: b0-synth
	$(MAKE) --no-print-directory place $(B0_VARS)

b0-groute: b0-synth
	$(MAKE) --no-print-directory groute $(B0_VARS)

b0-cts: b0-synth
	$(MAKE) --no-print-directory cts $(B0_VARS)

b0-route: b0-synth
	$(MAKE) --no-print-directory route $(B0_VARS)

b0-final: b0-synth
	$(MAKE) --no-print-directory final $(B0_VARS)

# CI's part: the bench at 900 MHz with the gate check, and the early run on
# the placed layout.
b0-bench: b0-src
	$(SIGNOFF) run $(B0_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(B0_SIGNOFF)-bench

b0-early: b0-place
	$(SIGNOFF) run $(B0_CONFIG) -j $(SIGNOFF_CORES) --early $(B0_PNR_DIR)/4_place.def --out $(B0_SIGNOFF)-early

# The synthesized and routed netlists against release 2.0's own sources.
b0-equiv: b0-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(B0_SYNTH_DIR)/$(TOP).v EQUIV_NAME=b0_synth $(B0_VARS)

b0-equiv-final: b0-final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(B0_PNR_DIR)/final.v EQUIV_NAME=b0_final $(B0_VARS)

# HOLD-CELL BOUND
# The count and area of hold cells in the routed layout (cells that hold
# repair added, and every hold buffer of the library) may not pass those of
# the hold-cell trial on release 1.2's layout (runs/trials/hold_cells_7200).
B0_HOLD_MAX_COUNT ?= 2789
B0_HOLD_MAX_AREA  ?= 196.5
.PHONY: b0-hold-bound b0-hold-bound-test
b0-hold-bound:
	$(PYTHON) scripts/hold_cells.py --def $(B0_PNR_DIR)/final.def \
	  --lef "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
	  --max-count $(B0_HOLD_MAX_COUNT) --max-area $(B0_HOLD_MAX_AREA) \
	  --pending signoff/pending --pending-key $(TOP)_7200_b0_hold_cells

# The bound seen to fail: release 1.2's layout against it, with no row in
# the pending list.
b0-hold-bound-test:
	@if $(PYTHON) scripts/hold_cells.py --def $(G7200_PNR_DIR)/final.def \
	    --lef "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
	    --max-count $(B0_HOLD_MAX_COUNT) --max-area $(B0_HOLD_MAX_AREA); then \
	  echo "b0-hold-bound-test: release 1.2's hold buffers passed the bound"; exit 1; \
	fi
	@echo "b0-hold-bound-test: release 1.2's layout fails the bound, as it must"

# The project's own checks on the revision's layout, the spare groups
# against release 1.2's places, and the hold-cell bound.
b0-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(B0_DIR)/checks CHECK_NETLIST=$(B0_PNR_DIR)/final.v \
	  CHECK_DEF=$(B0_PNR_DIR)/final.def CHECK_SPEF=$(B0_PNR_DIR)/7_route.spef \
	  DESIGN_JSON=$(B0_DESIGN) DEEP_PLUSARGS="+test=deep $(B0_PLUSARGS)" \
	  XCHECK_DIR=$(B0_DIR)/checks/xcheck XCHECK_RTL="$(B0_RTL)" UCLK_PERIOD=$(G7200_PERIOD) || status=1; \
	$(PYTHON) scripts/grid_share.py --def $(B0_PNR_DIR)/final.def --lef $(STACK_DIR)/asap7_tech_m7.lef || status=1; \
	$(PYTHON) scripts/spare_cells.py --def $(B0_PNR_DIR)/final.def --added $(B0_PNR_DIR)/spares.csv \
	  --csv runs/spare_cells_7200_b0.csv || status=1; \
	if cmp -s $(B0_PNR_DIR)/spares.csv $(G7200_PNR_DIR)/spares.csv; then \
	  echo "b0-checks: the spare cells stand where release 1.2's stand"; \
	else \
	  echo "b0-checks: FAIL, the spare cells differ from release 1.2's"; status=1; \
	fi; \
	$(MAKE) --no-print-directory b0-hold-bound || status=1; \
	exit $$status

# The revision's sign-off run, recorded, its equivalence with its own
# sources, the lockstep run against release 1.3's, its own checks and its
# drop at the worst bump offset. Sign-off's frozen check reads release
# 1.2's routed DEF, so that layout is built first.
B0_RECORD ?= --record
b0-signoff: b0-final g7200-final
	@status=0; \
	$(SIGNOFF) run $(B0_CONFIG) -j $(SIGNOFF_CORES) $(B0_RECORD) --out $(B0_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory b0-equiv-final || status=1; \
	$(MAKE) --no-print-directory b0-lockstep || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	$(MAKE) --no-print-directory b0-bump-offset-ir || status=1; \
	exit $$status

# The feed points at the worst offset of the bump rule, from the revision's
# nominal points and straps, then sign-off's drop on them alone.
b0-bump-offset-ir: b0-final
	$(PYTHON) scripts/bump_offset.py --across 1.25 --along 2.5 --sources signoff/$(TOP)_7200.power.toml \
	  --def $(B0_PNR_DIR)/final.def --out signoff/$(TOP)_7200_b0_bump_offset.power.toml
	$(SIGNOFF) run signoff/$(TOP)_7200_b0_bump_offset.toml -j $(SIGNOFF_CORES) --only ir \
	  --out $(B0_SIGNOFF)-bump-offset

# Further draws of sign-off's DRC windows on the revision's layout.
B0_DRC_SEEDS ?= 11 12 13
.PHONY: b0-drc-draws b0-picture
b0-drc-draws: b0-final
	$(MAKE) --no-print-directory drc-seeds DRC_SEEDS="$(B0_DRC_SEEDS)" DRC_CONFIG=$(B0_CONFIG) \
	  DRC_OUT=$(B0_SIGNOFF)-drc-seed DRC_RECORDED=$(B0_SIGNOFF)/drc DRC_DEF=$(B0_PNR_DIR)/final.def \
	  DRC_CSV=runs/drc_windows_7200_b0.csv

b0-picture:
	$(MAKE) --no-print-directory release-picture RELEASE_DEF=$(B0_PNR_DIR)/final.def \
	  RELEASE_PNG=doc/layout_7200_b0.png

# COMPARISON OF THE GRADE'S RELEASES
# The register-file clocks of releases 1.2, 1.3 and 2.0 at SS and FF, one
# corner a session on each routed layout, then runs/grade_comparison.rst
# (generated) with the rows that sign-off does not report.
B0_COMPARE_DIR = $(B0_DIR)/compare
.PHONY: b0-macro-clocks b0-compare
b0-macro-clocks:
	@mkdir -p $(B0_COMPARE_DIR)
	@for corner in SS FF; do \
	  for layout in eco,$(ECO_PNR_DIR),9_eco,9_eco,- g7200,$(G7200_PNR_DIR),8_eco,7_route,$(G7200_SETTINGS) \
	                e7200,$(E7200_PNR_DIR),8_eco,7_route,$(G7200_SETTINGS) b0,$(B0_PNR_DIR),8_eco,7_route,$(B0_SETTINGS); do \
	    name=$$(echo $$layout | cut -d, -f1); dir=$$(echo $$layout | cut -d, -f2); \
	    stage=$$(echo $$layout | cut -d, -f3); spef=$$(echo $$layout | cut -d, -f4); \
	    settings=$$(echo $$layout | cut -d, -f5); \
	    { [ "$$settings" = - ] || echo "source $$settings"; echo "set corners {$$corner}"; } \
	      > $(B0_COMPARE_DIR)/corner_$${name}_$$corner.tcl; \
	    $(PNR_ENV) RESULTS_DIR=$$dir PNR_SETTINGS=$(B0_COMPARE_DIR)/corner_$${name}_$$corner.tcl MACRO_STAGE=$$stage \
	      MACRO_SPEF=$$dir/$$spef.spef $(PNR) scripts/macro_clocks.tcl > $(B0_COMPARE_DIR)/macro_clocks_$${name}_$$corner.log 2>&1 \
	      || { tail -5 $(B0_COMPARE_DIR)/macro_clocks_$${name}_$$corner.log; exit 1; }; \
	  done; \
	done

# The rows of each release in column order, with its routed DEF, its two
# corners' macro clocks and its sign-off run's activity.
b0_compare_run = --run $(2)/final.def $(B0_COMPARE_DIR)/macro_clocks_$(1)_SS.log \
  $(B0_COMPARE_DIR)/macro_clocks_$(1)_FF.log $(3)/activity/activity.tcl

b0-compare: b0-macro-clocks
	$(PYTHON) scripts/grade_figures.py --lef "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
	  $(call b0_compare_run,eco,$(ECO_PNR_DIR),$(SIGNOFF_OUT)-eco) \
	  $(call b0_compare_run,g7200,$(G7200_PNR_DIR),$(G7200_SIGNOFF)) \
	  $(call b0_compare_run,e7200,$(E7200_PNR_DIR),$(E7200_SIGNOFF)) \
	  $(call b0_compare_run,b0,$(B0_PNR_DIR),$(B0_SIGNOFF)) \
	  --out runs/grade_figures.csv
	$(PYTHON) scripts/compare_runs.py $(SIGNOFF_OUT)-eco/report.json $(G7200_SIGNOFF)/report.json \
	  $(E7200_SIGNOFF)/report.json $(B0_SIGNOFF)/report.json \
	  --names "release 1.1, 800 MHz" "release 1.2, 900 MHz" "release 1.3, 900 MHz" "release 2.0, 900 MHz" \
	  --extra runs/grade_figures.csv --out runs/grade_comparison.rst
