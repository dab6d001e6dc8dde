# RELEASE 3.0: THE 80-ENTRY DERIVATIVE (home_agent_e80)
# Release 2.0's sources with N_ENTRIES = 80 and a read-return buffer of 96
# lines in two banks of register files (e80/rtl.patch, on a copy of release
# 2.0's patched copy), at 800 MHz, in an outline of its own. The bench is
# release 1.3's with four lines changed in copies (e80/bench_lines.txt),
# the cases written again by the bench's own generator into the copy. The
# layout is built by the same stages with the derivative's settings
# (flow/settings_e80.tcl) and floorplan (flow/floorplan_e80.tcl), in
# build/e80.
E80_DIR       ?= build/e80
E80_SRC        = $(E80_DIR)/src
E80_PNR_DIR    = $(E80_DIR)/pnr
E80_SYNTH_DIR  = $(E80_DIR)/synth
E80_PATCHES    = e80/rtl.patch
E80_LINES      = e80/bench_lines.txt
E80_DESIGN     = $(E80_DIR)/design.json
E80_ENTRIES    = 80
E80_PERIOD     = 1250
E80_MACROS     = fakeregfile_128x64 fakeregfile_64x64
E80_RTL        = $(addprefix $(E80_SRC)/,$(RTL_FILES) rtl/sram_1r1w_64x64.sv)
E80_PLUSARGS   = +cases=$(E80_SRC)/tests/cases
# The macro models that check the clock gates at every access, for both
# sizes, stand in for the plain ones in every bench run.
E80_BENCH_FILES = rtl/macro/fakeregfile_128x64.sv=tb/ha_gate_check.sv
E80_BENCH_ADDED = tb/ha_gate_check.sv=tb/ha_gate_check_64x64.sv
E80_SETTINGS   = flow/settings_e80.tcl
E80_FLOORPLAN  = flow/floorplan_e80.tcl
E80_CONFIG     = signoff/$(TOP)_e80.toml
E80_SIGNOFF    = $(SIGNOFF_OUT)-e80
E80_POWER      = signoff/$(TOP)_e80.power.toml

E80_SDC        = constraints/$(TOP).sdc constraints/$(TOP)_e80.sdc

E80_VARS = PNR_DIR=$(E80_PNR_DIR) PNR_NETLIST=$(E80_SYNTH_DIR)/$(TOP).v PNR_SDC="$(E80_SDC)" \
  PNR_SETTINGS=$(E80_SETTINGS) PNR_FLOORPLAN=$(E80_FLOORPLAN) SYNTH_DIR=$(E80_SYNTH_DIR) \
  RTL_FILES="$(E80_RTL)" N_ENTRIES=$(E80_ENTRIES) UCLK_PERIOD=$(E80_PERIOD) \
  MACRO_NAMES="$(E80_MACROS)" POWER_INCLUDE=$(E80_POWER) \
  CHECK_FLOORPLAN_ARGS="--macro-masters $(E80_MACROS) --macro-groups u_wd:4 u_rh:1 u_rr:2 u_rh:2 u_rr:2 u_rh:1"

.PHONY: e80-src e80-synth e80-floorplan e80-place e80-groute e80-cts e80-route e80-final e80-bench \
  e80-early e80-equiv e80-equiv-final

# The copy starts from release 2.0's, so every earlier patch stays as it is
# and this one applies on top. The bench's four lines are changed in the
# copy and checked against release 1.3's bench (the locked files with the
# locked patches, as make e7200-src writes them); then the cases are
# written again by the copy's generator, with the copy's model.
e80-src: b0-src
	@rm -rf $(E80_SRC).new && mkdir -p $(E80_SRC).new
	@cp -r $(B0_SRC)/. $(E80_SRC).new/
	@for patch in $(E80_PATCHES); do \
	  patch -d $(E80_SRC).new -p1 --quiet --no-backup-if-mismatch < $$patch \
	    || { echo "e80-src: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) scripts/bench_copy.py change $(E80_LINES) $(E80_SRC).new
	@$(PYTHON) scripts/bench_copy.py check $(E80_LINES) $(E7200_SRC) $(E80_SRC).new
	@$(PYTHON) $(E80_SRC).new/model/gen_cases.py > /dev/null
	@grep -q '48410250' $(E80_SRC).new/tests/cases/config.hex \
	  || { echo "e80-src: the cases do not read ID 0x48410250"; exit 1; }
	@mkdir -p $(E80_SRC) && rsync -rc --delete $(E80_SRC).new/ $(E80_SRC)/ && rm -rf $(E80_SRC).new
	$(PYTHON) scripts/eco_design.py design.json $(E80_SRC) --out $(E80_DESIGN).new \
	  --add-file rtl/sram_1r1w_128x64.sv=rtl/sram_1r1w_64x64.sv --macro fakeregfile_64x64 \
	  $(addprefix --plusarg ,$(E80_PLUSARGS)) \
	  $(addprefix --bench-file ,$(E80_BENCH_FILES)) $(addprefix --add-bench-file ,$(E80_BENCH_ADDED))
	@cmp -s $(E80_DESIGN).new $(E80_DESIGN) && rm $(E80_DESIGN).new || mv $(E80_DESIGN).new $(E80_DESIGN)
	@echo "e80-src: $(ECO_PATCHES) $(E7200_PATCHES) $(B0_PATCHES) $(E80_PATCHES) and $(E80_LINES) applied in $(E80_SRC)"

e80-synth: e80-src
	$(MAKE) --no-print-directory synth $(E80_VARS)

e80-floorplan: e80-synth
	$(MAKE) --no-print-directory floorplan $(E80_VARS)

e80-place: e80-synth
	$(MAKE) --no-print-directory place $(E80_VARS)

e80-groute: e80-synth
	$(MAKE) --no-print-directory groute $(E80_VARS)

e80-cts: e80-synth
	$(MAKE) --no-print-directory cts $(E80_VARS)

e80-route: e80-synth
	$(MAKE) --no-print-directory route $(E80_VARS)

e80-final: e80-synth
	$(MAKE) --no-print-directory final $(E80_VARS)

# CI's part: the bench at 80 entries with the gate check, and the early run
# on the placed layout.
e80-bench: e80-src
	$(SIGNOFF) run $(E80_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(E80_SIGNOFF)-bench

e80-early: e80-place
	$(SIGNOFF) run $(E80_CONFIG) -j $(SIGNOFF_CORES) --early $(E80_PNR_DIR)/4_place.def --out $(E80_SIGNOFF)-early

# The synthesized and routed netlists against the derivative's own sources.
e80-equiv: e80-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(E80_SYNTH_DIR)/$(TOP).v EQUIV_NAME=e80_synth $(E80_VARS)

e80-equiv-final: e80-final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(E80_PNR_DIR)/final.v EQUIV_NAME=e80_final $(E80_VARS)

# TRIAL FIGURES BY UNIT
# The same synthesis with the top's units kept as modules, in a folder of
# its own, only for the trial record's cells and area by unit.
E80_UNITS = ring_feedthrough data_buffers fab_ingress tracker dir_resolver snoop_unit mem_cmd completion \
  cfg_regs reset_sync
.PHONY: e80-synth-units
e80-synth-units: e80-src
	$(MAKE) --no-print-directory synth $(E80_VARS) SYNTH_DIR=$(E80_DIR)/synth-units SYNTH_KEEP_UNITS="$(E80_UNITS)"

# PIN ORDER
# Every edge keeps release 1.0's pins in release 1.0's order, spread over
# the longer edges: the derivative's floorplan against release 1.0's.
E80_PINS_TEST = $(E80_DIR)/checks/pins_swapped.def
.PHONY: e80-pin-order e80-pin-order-test
e80-pin-order: e80-floorplan floorplan
	@mkdir -p $(E80_DIR)/checks
	$(PYTHON) scripts/pin_order.py $(E80_PNR_DIR)/2_floorplan.def --out $(E80_DIR)/checks/pins.csv \
	  --reference $(PNR_DIR)/2_floorplan.def

# The comparison seen to fail: two neighbouring pins of the west edge swapped.
e80-pin-order-test: e80-floorplan floorplan
	@mkdir -p $(E80_DIR)/checks
	@$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); \
	  text = text.replace("- fab_req_addr[0] ", "- PIN_SWAP ").replace("- fab_req_addr[1] ", "- fab_req_addr[0] "); \
	  open(sys.argv[2], "w").write(text.replace("- PIN_SWAP ", "- fab_req_addr[1] "))' \
	  $(E80_PNR_DIR)/2_floorplan.def $(E80_PINS_TEST)
	@if $(PYTHON) scripts/pin_order.py $(E80_PINS_TEST) --out $(E80_DIR)/checks/pins_swapped.csv \
	    --reference $(PNR_DIR)/2_floorplan.def; then \
	  echo "e80-pin-order-test: two swapped pins passed"; exit 1; \
	fi
	@echo "e80-pin-order-test: the swapped pins were found, as they must be"

# OWN CHECKS
# Scan shift, the four-state check on the derivative's sources, SLVT share,
# port registers and the feed-through on the routed layout, the grid shares,
# the spare groups and the pin order. The deep run is among the bench's
# runs (e80/verify.mk runs it on the netlists).
E80_CHECK_MODELS = rtl/macro/ICGx1_ASAP7_75t_L.sv rtl/macro/fakeregfile_128x64.sv \
  $(E80_SRC)/rtl/macro/fakeregfile_64x64.sv
.PHONY: e80-checks
e80-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim xcheck slvt port-registers feedthrough CHECKS_DIR=$(E80_DIR)/checks \
	  CHECK_NETLIST=$(E80_PNR_DIR)/final.v CHECK_DEF=$(E80_PNR_DIR)/final.def \
	  CHECK_SPEF=$(E80_PNR_DIR)/7_route.spef DESIGN_JSON=$(E80_DESIGN) CHECK_MODELS="$(E80_CHECK_MODELS)" \
	  XCHECK_MODELS="$(E80_CHECK_MODELS)" XCHECK_DIR=$(E80_DIR)/checks/xcheck XCHECK_RTL="$(E80_RTL)" \
	  UCLK_PERIOD=$(E80_PERIOD) MACRO_NAMES="$(E80_MACROS)" || status=1; \
	$(PYTHON) scripts/grid_share.py --def $(E80_PNR_DIR)/final.def --lef $(STACK_DIR)/asap7_tech_m7.lef || status=1; \
	$(PYTHON) scripts/spare_cells.py --def $(E80_PNR_DIR)/final.def --added $(E80_PNR_DIR)/spares.csv \
	  --csv runs/spare_cells_e80.csv || status=1; \
	$(MAKE) --no-print-directory e80-pin-order || status=1; \
	exit $$status

# The derivative's sign-off run, recorded, its equivalence with its own
# sources, its own checks and its drop at the worst bump offset.
E80_RECORD ?= --record
.PHONY: e80-signoff e80-bump-offset-ir
e80-signoff: e80-final
	@status=0; \
	$(SIGNOFF) run $(E80_CONFIG) -j $(SIGNOFF_CORES) $(E80_RECORD) --out $(E80_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory e80-equiv-final || status=1; \
	$(MAKE) --no-print-directory e80-checks || status=1; \
	$(MAKE) --no-print-directory e80-deep || status=1; \
	$(MAKE) --no-print-directory e80-throughput || status=1; \
	$(MAKE) --no-print-directory e80-bump-offset-ir || status=1; \
	exit $$status

# The feed points at the worst offset of the bump rule, from the
# derivative's nominal points and straps, then sign-off's drop on them alone.
e80-bump-offset-ir: e80-final
	$(PYTHON) scripts/bump_offset.py --across 1.25 --along 2.5 --sources $(E80_POWER) \
	  --def $(E80_PNR_DIR)/final.def --out signoff/$(TOP)_e80_bump_offset.power.toml
	$(SIGNOFF) run signoff/$(TOP)_e80_bump_offset.toml -j $(SIGNOFF_CORES) --only ir \
	  --out $(E80_SIGNOFF)-bump-offset

# Further draws of sign-off's DRC windows, the picture and the closure
# figures of the derivative's layout.
E80_DRC_SEEDS ?= 11 12 13
.PHONY: e80-drc-draws e80-picture e80-paths
e80-drc-draws: e80-final
	$(MAKE) --no-print-directory drc-seeds DRC_SEEDS="$(E80_DRC_SEEDS)" DRC_CONFIG=$(E80_CONFIG) \
	  DRC_OUT=$(E80_SIGNOFF)-drc-seed DRC_RECORDED=$(E80_SIGNOFF)/drc DRC_DEF=$(E80_PNR_DIR)/final.def \
	  DRC_CSV=runs/drc_windows_e80.csv DRC_EXTRA=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

e80-picture:
	$(MAKE) --no-print-directory release-picture RELEASE_DEF=$(E80_PNR_DIR)/final.def \
	  RELEASE_PNG=doc/layout_e80.png

# The worst setup path into each group of registers at SS, on a stage of
# the derivative's layout (E80_PATH_STAGE; routed stages with their SPEF).
E80_PATH_STAGE  ?= 4_place
E80_PATH_SPEF   ?=
E80_PATH_GROUPS ?= cam=u_tracker.c1_hit* cam_prev=u_tracker.c1_prev* issue=u_tracker.c3_* \
  resolve=u_tracker.resolve_* rr_free=u_data_buffers.rr_pick* rr_credit=u_tracker.rr_credit* \
  mem_cmd=u_mem_cmd.* snoop=u_snoop_unit.* completion=u_completion.* ingress=u_fab_ingress.* \
  data_buffers=u_data_buffers.* ring=u_ring_feedthrough.*
e80-paths:
	@mkdir -p $(E80_DIR)/reports
	@{ cat $(E80_SETTINGS); echo "set corners {SS}"; } > $(E80_DIR)/reports/corner_SS.tcl
	$(PNR_ENV) PNR_DIR=$(E80_PNR_DIR) RESULTS_DIR=$(E80_PNR_DIR) NETLIST=$(E80_SYNTH_DIR)/$(TOP).v SDC_FILES="$(E80_SDC)" \
	  PNR_SETTINGS=$(E80_DIR)/reports/corner_SS.tcl PATH_STAGE=$(E80_PATH_STAGE) PATH_SPEF=$(E80_PATH_SPEF) \
	  PATH_GROUPS="$(E80_PATH_GROUPS)" $(PNR) scripts/path_groups.tcl > $(E80_DIR)/reports/paths_$(E80_PATH_STAGE).log 2>&1 \
	  || { tail -5 $(E80_DIR)/reports/paths_$(E80_PATH_STAGE).log; exit 1; }
	@grep '^path_groups:' $(E80_DIR)/reports/paths_$(E80_PATH_STAGE).log
