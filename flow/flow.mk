# LAYOUT SETTINGS
FLOW_HOME    ?= /opt/orfs/flow
TOP          ?= home_agent
PYTHON       ?= python3
OPENROAD     ?= openroad
STACK_DIR    ?= build/stack
PNR_DIR      ?= build/pnr
PNR_NETLIST  ?= build/synth/$(TOP).v
PNR_SDC      ?= constraints/$(TOP).sdc
PNR_SETTINGS ?=
# Files that the settings file sources in turn, so that a stage reruns when
# they change.
PNR_SETTINGS_DEPS ?=
# The floorplan stage's script: a level with an outline of its own has its own.
PNR_FLOORPLAN ?= flow/floorplan.tcl
# The macro masters and groups that the placement stage's floorplan check
# expects, where they differ from release 1.0's.
CHECK_FLOORPLAN_ARGS ?=
PNR_HOOKS    ?= tools/hooks
PNR_LOGS      = $(PNR_DIR)/logs

PNR_ENV = FLOW_HOME=$(FLOW_HOME) STACK_DIR=$(STACK_DIR) RESULTS_DIR=$(PNR_DIR) \
  NETLIST=$(PNR_NETLIST) SDC_FILES="$(PNR_SDC)" PNR_SETTINGS=$(PNR_SETTINGS) PNR_HOOKS=$(PNR_HOOKS)

STACK_INPUTS = scripts/derive_stack.py \
  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/setRC.tcl \
  $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
STACK_FILES = $(addprefix $(STACK_DIR)/,asap7_tech_m7.lef setRC.tcl make_tracks.tcl asap7_m7.lyt asap7_m7.lyp)
# The layout stages read the stack's LEF, RC and tracks, not its KLayout files.
FLOW_COMMON = flow/settings.tcl flow/setup.tcl $(filter-out %.lyt %.lyp,$(STACK_FILES)) /opt/signoff/sdc.tcl $(PNR_SETTINGS) \
  $(PNR_SETTINGS_DEPS)

# CONTENT STAMPS
# A stage runs again only when the digest of its input files, including the
# database of the stage before, differs from the one its last good run left.
# $(1) stage, $(2) input files, $(3) script, $(4) output that must exist
define pnr_stage
	@mkdir -p $(PNR_LOGS)
	@for file in $(2); do test -f $$file || { echo "$(1): missing input $$file"; exit 1; }; done
	@digest=$$(sha256sum $(2) | cut -c1-64 | sha256sum | cut -c1-64); \
	stamp=$(PNR_DIR)/$(1).sha256; \
	if [ -f $$stamp ] && [ -f $(4) ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; start=$$(date +%s); \
	  $(PNR_ENV) $(PNR) $(3) > $(PNR_LOGS)/$(1).log 2>&1; status=$$?; \
	  grep -h 'FLOW-ERROR' $(PNR_LOGS)/$(1).log; \
	  if [ $$status -ne 0 ] || [ ! -f $(4) ]; then \
	    tail -20 $(PNR_LOGS)/$(1).log; echo "$(1): failed, see $(PNR_LOGS)/$(1).log"; exit 1; \
	  fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$digest > $$stamp; \
	fi
endef

# STACK
.PHONY: stack
stack:
	@mkdir -p $(STACK_DIR)
	@digest=$$(sha256sum $(STACK_INPUTS) | cut -c1-64 | sha256sum | cut -c1-64); \
	if [ -f $(STACK_DIR)/inputs.sha256 ] && [ "$$(cat $(STACK_DIR)/inputs.sha256)" = "$$digest" ] \
	   && ls $(STACK_FILES) > /dev/null 2>&1; then \
	  echo "stack: inputs unchanged"; \
	else \
	  rm -f $(STACK_DIR)/inputs.sha256; \
	  FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/derive_stack.py --out $(STACK_DIR) && \
	  echo $$digest > $(STACK_DIR)/inputs.sha256; \
	fi

# FLOORPLAN
.PHONY: floorplan
floorplan: stack
	$(call pnr_stage,2_floorplan, \
	  $(FLOW_COMMON) $(PNR_FLOORPLAN) flow/scan_swap.tcl flow/pdn.tcl $(PNR_NETLIST) $(PNR_SDC), \
	  $(PNR_FLOORPLAN), $(PNR_DIR)/2_floorplan.odb)

# PLACEMENT
.PHONY: place place-global
place-global: floorplan
	$(call pnr_stage,3_place_gp, \
	  $(FLOW_COMMON) flow/place.tcl $(PNR_DIR)/2_floorplan.odb $(PNR_SDC), \
	  flow/place.tcl, $(PNR_DIR)/3_place_gp.odb)

place: place-global
	$(call pnr_stage,4_place, \
	  $(FLOW_COMMON) flow/detail_place.tcl flow/macro_ties.tcl flow/spares.tcl flow/scan_stitch.tcl $(PNR_DIR)/3_place_gp.odb $(PNR_SDC), \
	  flow/detail_place.tcl, $(PNR_DIR)/4_place.def)
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/4_place.def --settings flow/settings.tcl $(PNR_SETTINGS) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --stack $(STACK_DIR) $(CHECK_FLOORPLAN_ARGS)
	$(PYTHON) scripts/grid_share.py --def $(PNR_DIR)/4_place.def --lef $(STACK_DIR)/asap7_tech_m7.lef

# GLOBAL ROUTE
.PHONY: groute
groute: place
	$(call pnr_stage,5_groute, \
	  $(FLOW_COMMON) flow/groute.tcl $(PNR_DIR)/4_place.odb $(PNR_SDC), \
	  flow/groute.tcl, $(PNR_DIR)/5_groute.odb)
	@cat $(PNR_DIR)/5_groute_hotspots.rpt | head -12

# CLOCK TREE
.PHONY: cts
cts: place
	$(call pnr_stage,6_cts, \
	  $(FLOW_COMMON) flow/cts.tcl flow/vt_plan.tcl flow/scan_restitch.tcl $(wildcard $(PNR_HOOKS)/clock_tree.tcl $(PNR_HOOKS)/tree_setup_repair.tcl) $(PNR_DIR)/4_place.odb $(PNR_SDC), \
	  flow/cts.tcl, $(PNR_DIR)/6_cts.odb)
	@head -4 $(PNR_DIR)/6_cts_timing.rpt

# ROUTE
.PHONY: route
route: cts
	$(call pnr_stage,7_route, \
	  $(FLOW_COMMON) flow/route.tcl flow/vt_plan.tcl $(wildcard $(PNR_HOOKS)/tree_setup_repair.tcl) $(PNR_DIR)/6_cts.odb $(PNR_SDC), \
	  flow/route.tcl, $(PNR_DIR)/7_route.odb)
	@cat $(PNR_DIR)/7_route_summary.rpt
	@head -4 $(PNR_DIR)/7_route_timing.rpt

# ECO
.PHONY: eco
eco: route
	$(call pnr_stage,8_eco, \
	  $(FLOW_COMMON) flow/eco.tcl $(wildcard $(PNR_HOOKS)/mode_hold_repair.tcl) $(PNR_DIR)/7_route.odb $(PNR_DIR)/7_route.spef $(PNR_SDC), \
	  flow/eco.tcl, $(PNR_DIR)/8_eco.odb)
	@cat $(PNR_DIR)/8_eco_summary.rpt

# GDS
# The stream follows whichever stage wrote final.def last: gds streams the
# routed layout, final the ECO's.
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_INPUTS = scripts/stream_gds.py scripts/check_gds_layers.py $(STACK_FILES) $(PNR_DIR)/final.def \
  $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)

define gds_stream
	@digest=$$(sha256sum $(GDS_INPUTS) | cut -c1-64 | sha256sum | cut -c1-64); \
	stamp=$(PNR_DIR)/final_gds.sha256; \
	if [ -f $$stamp ] && [ -f $(PNR_DIR)/final.gds ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	  echo "final.gds: inputs unchanged"; \
	else \
	  rm -f $$stamp; start=$$(date +%s); \
	  $(PYTHON_EXE) scripts/stream_gds.py --def $(PNR_DIR)/final.def --stack $(STACK_DIR) \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --gds-dir $(FLOW_HOME)/platforms/asap7/gds \
	    $(addprefix --macro ,$(MACRO_NAMES)) \
	    --out $(PNR_DIR)/final.gds > $(PNR_LOGS)/final_gds.log 2>&1 \
	    || { tail -20 $(PNR_LOGS)/final_gds.log; echo "final.gds: failed, see $(PNR_LOGS)/final_gds.log"; exit 1; }; \
	  $(PYTHON_EXE) scripts/check_gds_layers.py $(PNR_DIR)/final.gds || exit 1; \
	  echo "final.gds: done in $$(( $$(date +%s) - start )) s"; \
	  echo $$digest > $$stamp; \
	fi
endef

.PHONY: gds final
gds: route
	$(gds_stream)

final: eco power-sources
	$(gds_stream)

# BUMP FEED POINTS FOR SIGN-OFF
# The floorplan stage lists where the bumps land on the M7 straps. Sign-off
# reads them from a committed include, which this target brings up to date.
POWER_INCLUDE ?= signoff/$(TOP).power.toml

.PHONY: power-sources
power-sources: floorplan
	@{ echo "# Generated by 'make power-sources' from the floorplan stage's bump list."; \
	   echo "[power]"; cat $(PNR_DIR)/bump_sources.toml; } > $(POWER_INCLUDE).new
	@if cmp -s $(POWER_INCLUDE).new $(POWER_INCLUDE); then \
	  rm $(POWER_INCLUDE).new; echo "$(POWER_INCLUDE): unchanged"; \
	else \
	  mv $(POWER_INCLUDE).new $(POWER_INCLUDE); echo "$(POWER_INCLUDE): written"; \
	fi

# PICTURE
.PHONY: layout-picture
layout-picture:
	STACK_DIR=$(STACK_DIR) FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(PNR_DIR)/4_place.def \
	  PICTURE_PNG=$(PNR_DIR)/4_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(PNR_LOGS)/picture.log 2>&1

# The README's picture: the released layout drawn at 1600 pixels, then
# reduced to 900 with a 64-colour palette so that the file stays small.
RELEASE_DEF ?= build/eco/pnr/final.def
RELEASE_PNG ?= doc/layout.png

.PHONY: release-picture
release-picture:
	@mkdir -p build/picture
	STACK_DIR=$(STACK_DIR) FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(RELEASE_DEF) \
	  PICTURE_PNG=build/picture/release.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > build/picture/picture.log 2>&1
	magick build/picture/release.png -resize 900x -colors 64 PNG8:$(RELEASE_PNG)

# CLOSURE REPORTS
# Hold buffers by class, the macros' slacks and clock arrival, the instance
# count of each stage, and where the static drop is spent, for the layout
# in PNR_DIR. Each timer session holds one corner. The drop map's activity
# is scaled to the sign-off run's power, read from runs/signoff.csv for
# the design named REPORT_NAME.
REPORT_DIR     ?= build/reports
REPORT_STAGE   ?= 8_eco
REPORT_SPEF    ?= $(PNR_DIR)/7_route.spef
REPORT_NAME    ?= $(TOP)
REPORT_POWER_W ?= $(shell awk -F, '$$1 == "$(REPORT_NAME)" && $$2 == "power_mw" {print $$3 / 1000}' runs/signoff.csv)
REPORT_ROW_TOP ?= 36.8

.PHONY: closure-report
closure-report:
	@mkdir -p $(REPORT_DIR)
	@test -n "$(REPORT_POWER_W)" || { echo "closure-report: no power_mw of $(REPORT_NAME) in runs/signoff.csv"; exit 1; }
	@for corner in FF SS TT; do \
	  { if [ -n "$(PNR_SETTINGS)" ]; then cat $(PNR_SETTINGS); fi; echo "set corners {$$corner}"; } \
	    > $(REPORT_DIR)/corner_$$corner.tcl; \
	done
	@for corner in FF SS; do \
	  $(PNR_ENV) PNR_SETTINGS=$(REPORT_DIR)/corner_$$corner.tcl HOLD_STAGE=$(REPORT_STAGE) \
	    HOLD_SPEF=$(REPORT_SPEF) HOLD_CORNER=$$corner HOLD_CSV=$(REPORT_DIR)/hold_$$corner.csv \
	    $(PNR) scripts/hold_classes.tcl > $(REPORT_DIR)/hold_$$corner.log 2>&1 \
	    || { tail -5 $(REPORT_DIR)/hold_$$corner.log; exit 1; }; \
	  $(PNR_ENV) PNR_SETTINGS=$(REPORT_DIR)/corner_$$corner.tcl MACRO_STAGE=$(REPORT_STAGE) \
	    MACRO_SPEF=$(REPORT_SPEF) $(PNR) scripts/macro_slacks.tcl > $(REPORT_DIR)/macros_$$corner.log 2>&1 \
	    || { tail -5 $(REPORT_DIR)/macros_$$corner.log; exit 1; }; \
	  sed -n '/^macro, corner/,$$p' $(REPORT_DIR)/macros_$$corner.log > $(REPORT_DIR)/macros_$$corner.txt; \
	done
	$(PYTHON) scripts/hold_summary.py --fast $(REPORT_DIR)/hold_FF.csv --slow $(REPORT_DIR)/hold_SS.csv \
	  --tree-def $(PNR_DIR)/6_cts.def --margin $$(sed -n 's/^set hold_margin *\([0-9.]*\).*/\1/p' flow/settings.tcl) \
	  --label $(PNR_DIR) | tee $(REPORT_DIR)/hold_classes.txt
	@cat $(REPORT_DIR)/macros_SS.txt $(REPORT_DIR)/macros_FF.txt
	$(PYTHON) scripts/instance_counts.py --netlist $(PNR_NETLIST) --pnr-dir $(PNR_DIR) --macro $(MACRO_NAMES) \
	  | tee $(REPORT_DIR)/instances.txt
	@for net in VDD VSS; do \
	  $(PNR_ENV) PNR_SETTINGS=$(REPORT_DIR)/corner_TT.tcl IR_STAGE=$(REPORT_STAGE) IR_SPEF=$(REPORT_SPEF) \
	    IR_NET=$$net IR_POWER_W=$(REPORT_POWER_W) IR_VOLTAGES=$(REPORT_DIR)/ir_$$net.csv \
	    IR_REPORT=$(REPORT_DIR)/ir_$$net.rpt IR_SWEEP=1 \
	    $(PNR) scripts/ir_map.tcl > $(REPORT_DIR)/ir_$$net.log 2>&1 \
	    || { tail -5 $(REPORT_DIR)/ir_$$net.log; exit 1; }; \
	  supply=$$(sed -n 's/^set supply_volts *\([0-9.]*\).*/\1/p' flow/settings.tcl); \
	  $(PYTHON) scripts/ir_breakdown.py $(REPORT_DIR)/ir_$$net --supply $$supply \
	    $$( [ $$net = VSS ] && echo --ground ) --row-top $(REPORT_ROW_TOP) | tee $(REPORT_DIR)/ir_$$net.txt \
	    || exit 1; \
	done

# GRID TRIALS
# Each trial of runs/trials/grid_trials.txt rebuilds the grid of a level's
# placed database with its straps and solves both rails at TT, with a
# uniform activity scaled to the level's sign-off power (scripts/grid_trial.tcl).
# The table gives the track share of M5 to M7 and the worst drop of each rail.
GRID_TRIALS      ?= runs/trials/grid_trials.txt
GRID_TRIAL_DIR   ?= build/grid-trials
GRID_TRIAL_LEVEL ?= block g7200

.PHONY: grid-trials
grid-trials:
	@mkdir -p $(GRID_TRIAL_DIR)
	@for level in $(GRID_TRIAL_LEVEL); do \
	  case $$level in \
	    block) dir=build/pnr; netlist=build/synth/$(TOP).v; settings=; name=$(TOP);; \
	    g7200) dir=build/g7200/pnr; netlist=build/g7200/synth/$(TOP).v; settings=flow/settings_7200.tcl; name=$(TOP)_7200;; \
	    *) echo "grid-trials: no level $$level"; exit 1;; \
	  esac; \
	  test -f $$dir/4_place.odb || { echo "grid-trials: no $$dir/4_place.odb"; exit 1; }; \
	  power=$$(awk -F, -v name=$$name '$$1 == name && $$2 == "power_mw" {print $$3 / 1000}' runs/signoff.csv); \
	  test -n "$$power" || { echo "grid-trials: no power_mw of $$name in runs/signoff.csv"; exit 1; }; \
	  { if [ -n "$$settings" ]; then echo "source [file normalize $$settings]"; fi; echo "set corners {TT}"; } \
	    > $(GRID_TRIAL_DIR)/$$level.tcl; \
	  grep "^$$level " $(GRID_TRIALS) | while read -r _ trial straps; do \
	    out=$(GRID_TRIAL_DIR)/$$level-$$trial; rm -rf $$out && mkdir -p $$out && cp $$dir/4_place.odb $$out/; \
	    FLOW_HOME=$(FLOW_HOME) STACK_DIR=$(STACK_DIR) RESULTS_DIR=$$out NETLIST=$$netlist SDC_FILES="$(PNR_SDC)" \
	      PNR_SETTINGS=$(GRID_TRIAL_DIR)/$$level.tcl PNR_HOOKS=$(PNR_HOOKS) GRID_TRIAL="$$straps" IR_POWER_W=$$power \
	      $(PNR) scripts/grid_trial.tcl > $$out/trial.log 2>&1 \
	      || { tail -5 $$out/trial.log; echo "grid-trials: $$level $$trial failed"; exit 1; }; \
	    drops=$$(grep 'Worstcase IR drop' $$out/trial.log | awk '{printf " %.1f", $$4 * 1000}'); \
	    share=$$($(PYTHON) scripts/grid_share.py --def $$out/trial.def --lef $(STACK_DIR)/asap7_tech_m7.lef \
	      | awk '/^M[567]:/ {printf " %s", $$2}'); \
	    echo "$$level $$trial: M5 M6 M7$$share, VDD VSS mV$$drops"; \
	  done || exit 1; \
	done
