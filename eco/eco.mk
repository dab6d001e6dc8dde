# RELEASE 1.1 ECO
# The patches apply to a copy of the released sources, the copy is
# synthesised as the reference of the change, and the layout script edits
# the routed database of release 1.0, which the stages above still build.
ECO_DIR       ?= build/eco
ECO_SRC        = $(ECO_DIR)/src
ECO_PNR_DIR    = $(ECO_DIR)/pnr
ECO_SYNTH_DIR  = $(ECO_DIR)/synth
ECO_PATCHES    = eco/rtl.patch eco/bench.patch
ECO_COPIED     = rtl tb model tests/cases design.json
ECO_PLUSARGS   = +cases=$(ECO_SRC)/tests/cases
ECO_DESIGN     = $(ECO_SRC)/design.json
ECO_RTL        = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG     = signoff/$(TOP)_eco.toml

.PHONY: eco-src eco-synth eco-layout eco-final eco-equiv eco-checks eco-bench eco-signoff

# The copy is patched in a folder of its own and then synchronised by
# content, so that a run reading the sources meanwhile sees no file vanish.
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new/tests
	@cp -r rtl tb model $(ECO_SRC).new/
	@cp -r tests/cases $(ECO_SRC).new/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 --quiet --no-backup-if-mismatch < $$patch \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_SRC) && rsync -rc --delete --exclude /design.json $(ECO_SRC).new/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).new
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC) --out $(ECO_DESIGN).new $(addprefix --plusarg ,$(ECO_PLUSARGS))
	@cmp -s $(ECO_DESIGN).new $(ECO_DESIGN) && rm $(ECO_DESIGN).new || mv $(ECO_DESIGN).new $(ECO_DESIGN)
	@echo "eco-src: $(ECO_PATCHES) applied in $(ECO_SRC)"

eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"

# The ECO stage runs in its own results folder, from the released database
# and its extraction.
eco-final: final eco-synth
	$(MAKE) --no-print-directory eco-layout PNR_DIR=$(ECO_PNR_DIR)

eco-layout: export ECO_START = build/pnr/8_eco.odb
eco-layout: export ECO_START_SPEF = build/pnr/7_route.spef
eco-layout:
	$(call pnr_stage,9_eco, \
	  $(FLOW_COMMON) eco/layout.tcl build/pnr/8_eco.odb build/pnr/7_route.spef $(PNR_SDC), \
	  eco/layout.tcl, $(PNR_DIR)/9_eco.odb)
	@cat $(PNR_DIR)/9_eco_summary.rpt
	$(gds_stream)

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)-eco-bench

eco-equiv: eco-final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_PNR_DIR)/final.v EQUIV_NAME=eco_final \
	  RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR)

eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_PNR_DIR)/final.v \
	  CHECK_DEF=$(ECO_PNR_DIR)/final.def CHECK_SPEF=$(ECO_PNR_DIR)/9_eco.spef \
	  DESIGN_JSON=$(ECO_DESIGN) DEEP_PLUSARGS="+test=deep $(ECO_PLUSARGS)" \
	  XCHECK_DIR=$(ECO_DIR)/checks/xcheck XCHECK_RTL="$(ECO_RTL)" || status=1; \
	$(PYTHON) scripts/grid_share.py --def $(ECO_PNR_DIR)/final.def --lef $(STACK_DIR)/asap7_tech_m7.lef || status=1; \
	exit $$status

eco-signoff: eco-final
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)-eco || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# HAND-OFF CHECKS OF THE RELEASED LAYOUT
# The static drop at the worst bump offset that the placement rule allows,
# in a configuration of its own, and further random draws of sign-off's DRC
# windows, side by side, with the windows each covered.
DRC_SEEDS    ?= 11 12 13 14
DRC_CONFIG   ?= $(ECO_CONFIG)
DRC_OUT      ?= $(SIGNOFF_OUT)-drc-seed
DRC_RECORDED ?= $(SIGNOFF_OUT)-eco/drc
DRC_DEF      ?= $(ECO_PNR_DIR)/final.def
DRC_CSV      ?= runs/drc_windows.csv
DRC_EXTRA    ?=

.PHONY: bump-offset-ir drc-draws drc-seeds
bump-offset-ir: eco-final
	$(SIGNOFF) run signoff/$(TOP)_bump_offset.toml -j $(SIGNOFF_CORES) --only ir --out $(SIGNOFF_OUT)-bump-offset

drc-draws: eco-final
	$(MAKE) --no-print-directory drc-seeds

drc-seeds:
	@status=0; pids=""; \
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run $(DRC_CONFIG) -j 2 --only drc --seed $$seed --out $(DRC_OUT)$$seed \
	    > $(DRC_OUT)$$seed.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -qn1 $(addprefix $(DRC_OUT),$(addsuffix .log,$(DRC_SEEDS))); \
	$(PYTHON) scripts/drc_windows.py $(DRC_RECORDED) $(addprefix $(DRC_OUT),$(DRC_SEEDS)) \
	  --csv $(DRC_CSV) --def $(DRC_DEF) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(DRC_EXTRA) || status=1; \
	exit $$status
