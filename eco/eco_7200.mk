# RELEASE 1.3: THE 900 MHZ GRADE WITH THE CONTROL REGISTER
# Release 1.1's patched copy gets a further RTL and bench patch in a copy of
# its own, which the grade's flow lays out in release 1.2's slot. The
# metal-only ECO of release 1.2's layout (eco/layout_7200.tcl with
# scripts/eco_find.py and eco/base_7200.fingerprint) builds from commit
# 96af5d0 and is no longer part of the build.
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

E7200_VARS = PNR_DIR=$(E7200_PNR_DIR) PNR_NETLIST=$(E7200_SYNTH_DIR)/$(TOP).v PNR_SETTINGS=$(G7200_SETTINGS) \
  SYNTH_DIR=$(E7200_SYNTH_DIR) RTL_FILES="$(E7200_RTL)" UCLK_PERIOD=$(G7200_PERIOD) \
  POWER_INCLUDE=signoff/$(TOP)_7200.power.toml

.PHONY: e7200-src e7200-synth e7200-place e7200-bench e7200-early e7200-equiv \
  e7200-final e7200-equiv-final e7200-checks e7200-signoff \
  e7200-bump-offset-ir e7200-drc-draws e7200-compare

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

e7200-place: e7200-synth
	$(MAKE) --no-print-directory place $(E7200_VARS)

e7200-early: e7200-place
	$(SIGNOFF) run $(E7200_CONFIG) -j $(SIGNOFF_CORES) --early $(E7200_PNR_DIR)/4_place.def \
	  --out $(E7200_SIGNOFF)-early

e7200-equiv: e7200-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(E7200_SYNTH_DIR)/$(TOP).v EQUIV_NAME=e7200_synth \
	  $(E7200_VARS)

e7200-final: e7200-synth
	$(MAKE) --no-print-directory final $(E7200_VARS)

e7200-equiv-final: e7200-final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(E7200_PNR_DIR)/final.v EQUIV_NAME=e7200_final \
	  $(E7200_VARS)

# The project's own checks on release 1.3's layout, and the table of its
# spare cell groups (runs/spare_cells_7200_eco.csv, generated here).
e7200-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(E7200_DIR)/checks CHECK_NETLIST=$(E7200_PNR_DIR)/final.v \
	  CHECK_DEF=$(E7200_PNR_DIR)/final.def CHECK_SPEF=$(E7200_PNR_DIR)/7_route.spef \
	  DESIGN_JSON=$(E7200_DESIGN) DEEP_PLUSARGS="+test=deep $(E7200_PLUSARGS)" \
	  XCHECK_DIR=$(E7200_DIR)/checks/xcheck XCHECK_RTL="$(E7200_RTL)" UCLK_PERIOD=$(G7200_PERIOD) || status=1; \
	$(PYTHON) scripts/grid_share.py --def $(E7200_PNR_DIR)/final.def --lef $(STACK_DIR)/asap7_tech_m7.lef || status=1; \
	$(PYTHON) scripts/spare_cells.py --def $(E7200_PNR_DIR)/final.def --added $(E7200_PNR_DIR)/spares.csv \
	  --csv runs/spare_cells_7200_eco.csv || status=1; \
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

e7200-compare: g7200-compare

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

# DRC DRAWS
# Further draws of sign-off's DRC windows on release 1.3's layout, beside
# the recorded run's, and the windows that they cover together.
E7200_DRC_SEEDS ?= 11 12 13 14
.PHONY: e7200-drc-draws
e7200-drc-draws: e7200-final
	$(MAKE) --no-print-directory drc-seeds DRC_SEEDS="$(E7200_DRC_SEEDS)" DRC_CONFIG=$(E7200_CONFIG) \
	  DRC_OUT=$(E7200_SIGNOFF)-drc-seed DRC_RECORDED=$(E7200_SIGNOFF)/drc DRC_DEF=$(E7200_PNR_DIR)/final.def \
	  DRC_CSV=runs/drc_windows_7200_eco.csv
