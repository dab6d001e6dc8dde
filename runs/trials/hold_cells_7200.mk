# HOLD-CELL TRIAL
# The grade's layout with the library's hold buffers open to hold repair,
# and its hold buffers by class beside release 1.2's. Run with the
# project's Makefile:
#   make -f Makefile -f runs/trials/hold_cells_7200.mk hold-cells-trial hold-cells-table
TRIAL_MK       = runs/trials/hold_cells_7200.mk
TRIAL_DIR      = build/trial_hb
TRIAL_SETTINGS = runs/trials/hold_cells_7200.tcl
TRIAL_REPORTS  = $(TRIAL_DIR)/reports
TRIAL_CSV      = runs/trials/hold_cells_7200.csv

TRIAL_VARS = PNR_DIR=$(TRIAL_DIR)/pnr PNR_NETLIST=$(G7200_SYNTH_DIR)/$(TOP).v \
  PNR_SETTINGS=$(TRIAL_SETTINGS) PNR_SETTINGS_DEPS=$(G7200_SETTINGS) SYNTH_DIR=$(TRIAL_DIR)/synth \
  UCLK_PERIOD=$(G7200_PERIOD) POWER_INCLUDE=$(TRIAL_DIR)/power.toml STACK_DIR=$(TRIAL_DIR)/stack

.PHONY: hold-cells-trial hold-cells-classes hold-cells-table

# LAYOUT
# Release 1.2's netlist is laid out as it stands. Synthesis is kept from
# running (-o synth), because its stamp follows RTL_FILES and a changed
# stamp would write a new netlist.
hold-cells-trial:
	$(MAKE) --no-print-directory -o synth final $(TRIAL_VARS)

# CLASSES OF ONE LAYOUT
# FF alone, the hold corner. The tree stage is timed on placement
# parasitics, the final stage on the routed extraction.
CLASS_DIR ?= $(TRIAL_REPORTS)/trial

hold-cells-classes:
	@mkdir -p $(CLASS_DIR)
	@{ echo "source $(abspath $(PNR_SETTINGS))"; echo "set corners {FF}"; } > $(CLASS_DIR)/corner_FF.tcl
	$(PNR_ENV) PNR_SETTINGS=$(CLASS_DIR)/corner_FF.tcl SPEF_STAGE=6_cts SPEF_OUT=$(CLASS_DIR)/6_cts_placed.spef \
	  $(PNR) runs/trials/placed_spef.tcl > $(CLASS_DIR)/6_cts_spef.log 2>&1 \
	  || { tail -5 $(CLASS_DIR)/6_cts_spef.log; exit 1; }
	@for stage in 6_cts 8_eco; do \
	  spef=$$( [ $$stage = 6_cts ] && echo $(CLASS_DIR)/6_cts_placed.spef || echo $(PNR_DIR)/7_route.spef ); \
	  $(PNR_ENV) PNR_SETTINGS=$(CLASS_DIR)/corner_FF.tcl HOLD_STAGE=$$stage HOLD_SPEF=$$spef HOLD_CORNER=FF \
	    HOLD_CSV=$(CLASS_DIR)/hold_$$stage.csv $(PNR) scripts/hold_classes.tcl > $(CLASS_DIR)/hold_$$stage.log 2>&1 \
	    || { tail -5 $(CLASS_DIR)/hold_$$stage.log; exit 1; }; \
	  tail -1 $(CLASS_DIR)/hold_$$stage.log; \
	done

# TABLE
hold-cells-table:
	$(MAKE) --no-print-directory -f Makefile -f $(TRIAL_MK) hold-cells-classes \
	  PNR_DIR=$(G7200_PNR_DIR) PNR_SETTINGS=$(G7200_SETTINGS) STACK_DIR=$(TRIAL_DIR)/stack \
	  CLASS_DIR=$(TRIAL_REPORTS)/release
	$(MAKE) --no-print-directory -f Makefile -f $(TRIAL_MK) hold-cells-classes \
	  PNR_DIR=$(TRIAL_DIR)/pnr PNR_SETTINGS=$(TRIAL_SETTINGS) STACK_DIR=$(TRIAL_DIR)/stack \
	  CLASS_DIR=$(TRIAL_REPORTS)/trial
	$(PYTHON) runs/trials/hold_cells_table.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --release $(G7200_PNR_DIR) $(TRIAL_REPORTS)/release --trial $(TRIAL_DIR)/pnr $(TRIAL_REPORTS)/trial \
	  --csv $(TRIAL_CSV)
