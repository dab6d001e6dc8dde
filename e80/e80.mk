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

E80_VARS = PNR_DIR=$(E80_PNR_DIR) PNR_NETLIST=$(E80_SYNTH_DIR)/$(TOP).v \
  PNR_SETTINGS=$(E80_SETTINGS) PNR_FLOORPLAN=$(E80_FLOORPLAN) SYNTH_DIR=$(E80_SYNTH_DIR) \
  RTL_FILES="$(E80_RTL)" N_ENTRIES=$(E80_ENTRIES) UCLK_PERIOD=$(E80_PERIOD) \
  MACRO_NAMES="$(E80_MACROS)" POWER_INCLUDE=$(E80_POWER)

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
