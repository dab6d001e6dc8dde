# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck
PYTHON  ?= python3

SYNTH_THREADS ?= 4
PNR_THREADS   ?= 4
SIM_THREADS   ?= 4
EQUIV_THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR  = $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS = $(ASAP7_DIR)/lib/NLDM

TOP       ?= home_agent
N_ENTRIES ?= 64
SDC_FILE  ?= constraints/home_agent.sdc

# The layout flow runs its scripts through PNR, or hands PNR_EXE to a
# flow that takes OpenROAD's command line.
PNR_EXE := $(shell command -v $(LAYPNR))
PNR      = $(PNR_EXE) -threads $(PNR_THREADS) -no_init -no_splash -exit
SYNTH    = $(GATESYN)
SIM      = $(POPPY) sim --threads $(SIM_THREADS)
EQUIV    = $(EQCHECK)

# LIBRARIES
# Slow corner, LVT first, because the first file sets the units.
SLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
# The register-file macros that a level instantiates.
MACRO_NAMES ?= fakeregfile_128x64
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(ASAP7_LIBS)/$(name).lib)
SYNTH_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(name).lef)

# CONTENT STAMPS
# A stage reruns when the sha256 over its input files and option words
# differs from the stamp that its last good run left, or its output is gone.
digest = { sha256sum $(1) /dev/null; echo '$(strip $(2))'; } | sha256sum | cut -c1-64

# $(1) stamp, $(2) input files, $(3) option words, $(4) output, $(5) command
define hashed
	@mkdir -p $(dir $(1))
	@digest=$$($(call digest,$(2),$(3))); \
	if [ -e $(4) ] && [ -f $(1) ] && [ "$$(cat $(1))" = "$$digest" ]; then \
	  echo "$(strip $(4)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  ( $(5) ) && echo $$digest > $(1); \
	fi
endef

# SYNTHESIS
SYNTH_DIR            ?= build/synth
SYNTH_NETLIST         = $(SYNTH_DIR)/$(TOP).v
SYNTH_EFFORT         ?= medium
SYNTH_LATE_DERATE    ?= 1.10
SYNTH_LEAK_PRICE     ?= 0.04
SYNTH_SLVT_LIMIT_PCT ?= 25
# Modules kept whole, for a trial's figures by unit; none in a release.
SYNTH_KEEP_UNITS     ?=
# The functional uclk period in ps for the SDC; empty gives its 1250.
UCLK_PERIOD          ?=

SYNTH_ENV = SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(SDC_FILE) N_ENTRIES=$(N_ENTRIES) \
  UCLK_PERIOD=$(UCLK_PERIOD) SYNTH_KEEP_UNITS="$(SYNTH_KEEP_UNITS)" \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_SLVT_LIMIT_PCT=$(SYNTH_SLVT_LIMIT_PCT) \
  SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_LEFS="$(strip $(SYNTH_LEFS))" \
  RTL_FILES="$(strip $(RTL_FILES))" FLOW_HOME=$(FLOW_HOME)

SYNTH_WORDS = $(shell $(GATESYN) --version 2>/dev/null) top=$(TOP) entries=$(N_ENTRIES) \
  $(if $(UCLK_PERIOD),period=$(UCLK_PERIOD)) \
  effort=$(SYNTH_EFFORT) derate=$(SYNTH_LATE_DERATE) leak=$(SYNTH_LEAK_PRICE) \
  slvt=$(SYNTH_SLVT_LIMIT_PCT) libs=$(SYNTH_LIBS) rtl=$(RTL_FILES) $(if $(SYNTH_KEEP_UNITS),kept=$(SYNTH_KEEP_UNITS))

SYNTH_STEPS = \
  echo "synthesis of $(TOP) into $(SYNTH_NETLIST)"; \
  $(SYNTH_ENV) $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
  grep '^summary:' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth:
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: RTL_FILES is empty"; exit 1; }
	$(call hashed,$(SYNTH_DIR)/inputs.sha256, \
	  $(RTL_FILES) $(SDC_FILE) tools/synth.tcl /opt/signoff/sdc.tcl, \
	  $(SYNTH_WORDS), $(SYNTH_NETLIST), $(SYNTH_STEPS))

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder behind build with its inputs one level below.
EQUIV_NETLIST      ?= build/pnr/4_place.v
EQUIV_NAME         ?= $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_DIR          ?= build/eqcheck/$(EQUIV_NAME)
EQUIV_STAGES       ?= $(SYNTH_DIR)/stages
EQUIV_CLOCKS       ?= uclk rclk
EQUIV_DROPPED      ?= scan_out
EQUIV_RESET        ?= urst_n:0 rrst_n:0
EQUIV_RESET_CYCLES ?= 4
EQUIV_IGNORED      ?= TAPCELL_ASAP7_75t_L
EQUIV_WALL_S       ?= 3600
EQUIV_RENAME       ?=

empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

EQUIV_WORDS = $(shell $(EQCHECK) --version 2>/dev/null) $(shell $(GATESYN) --version 2>/dev/null) \
  top=$(TOP) entries=$(N_ENTRIES) clocks=$(EQUIV_CLOCKS) dropped=$(EQUIV_DROPPED) \
  reset=$(EQUIV_RESET) cycles=$(EQUIV_RESET_CYCLES) \
  ignored=$(EQUIV_IGNORED) wall=$(EQUIV_WALL_S) libs=$(SYNTH_LIBS) rtl=$(RTL_FILES) $(if $(EQUIV_RENAME),rename=$(EQUIV_RENAME))

EQUIV_STEPS = \
  test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }; \
  rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in && \
  $(GATESYN) ref --top $(TOP) -G N_ENTRIES=$(N_ENTRIES) \
    $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(EQUIV_DROPPED)) \
    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
    > $(EQUIV_DIR)/ref.log 2>&1 && \
  $(PYTHON) tools/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_DROPPED)) \
    $(addprefix --rename ,$(EQUIV_RENAME)) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v && \
  cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages && \
  golden_x=free && \
  if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then \
    golden_x=dont_care; \
    echo "equiv: the reference holds unknown values (see $(EQUIV_DIR)/in/ref.findings), so golden_x is dont_care"; \
  fi && \
  sed -e "s|@TOP@|$(TOP)|" \
      -e "s|@LIBERTY@|$(call quoted,$(SYNTH_LIBS))|" \
      -e "s|@CLOCKS@|$(call quoted,$(EQUIV_CLOCKS))|" \
      -e "s|@IGNORED@|$(call quoted,$(EQUIV_IGNORED))|" \
      -e "s|@RESET@|$(subst :,: ,$(subst $(space),$(comma)$(space),$(strip $(EQUIV_RESET))))|" \
      -e "s|@CYCLES@|$(EQUIV_RESET_CYCLES)|" \
      -e "s|@GOLDEN_X@|$$golden_x|" \
      -e "s|@THREADS@|$(EQUIV_THREADS)|" \
      -e "s|@WALL@|$(EQUIV_WALL_S)|" \
      tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml && \
  cd $$(realpath $(EQUIV_DIR)) && \
  { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; }; \
  grep -h 'Verdict' eqcheck.out | sed 's/^.*\] //'; \
  echo "equiv: $(EQUIV_NETLIST) exit $$status"; \
  test $$status -eq 0

.PHONY: equiv
equiv:
	$(call hashed,$(EQUIV_DIR)/inputs.sha256, \
	  $(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_STAGES)/ladder.txt tools/equiv_job.yaml tools/drop_ports.py, \
	  $(EQUIV_WORDS), $(EQUIV_DIR)/eqcheck.out, \
	  $(EQUIV_STEPS))

# NETLIST AGAINST NETLIST
# The final netlist against a netlist that the target above proved equal
# to the RTL (EQUIV_GOLDEN). An ECO's netlist stands far from every
# synthesis stage of its RTL, where the direct search did not end.
EQUIV_GOLDEN ?=

EQUIV_NETLIST_STEPS = \
  test -f $(EQUIV_NETLIST) -a -f "$(EQUIV_GOLDEN)" \
    || { echo "equiv-netlists: no netlist $(EQUIV_NETLIST) or golden $(EQUIV_GOLDEN)"; exit 1; }; \
  rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in && \
  $(PYTHON) tools/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_DROPPED)) \
    $(EQUIV_GOLDEN) $(EQUIV_DIR)/in/golden.v && \
  $(PYTHON) tools/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_DROPPED)) \
    $(addprefix --rename ,$(EQUIV_RENAME)) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v && \
  sed -e "s|@TOP@|$(TOP)|" \
      -e "s|@LIBERTY@|$(call quoted,$(SYNTH_LIBS))|" \
      -e "s|@CLOCKS@|$(call quoted,$(EQUIV_CLOCKS))|" \
      -e "s|@IGNORED@|$(call quoted,$(EQUIV_IGNORED))|" \
      -e "s|@RESET@|$(subst :,: ,$(subst $(space),$(comma)$(space),$(strip $(EQUIV_RESET))))|" \
      -e "s|@CYCLES@|$(EQUIV_RESET_CYCLES)|" \
      -e "s|@THREADS@|$(EQUIV_THREADS)|" \
      -e "s|@WALL@|$(EQUIV_WALL_S)|" \
      tools/equiv_netlists_job.yaml > $(EQUIV_DIR)/job.yaml && \
  cd $$(realpath $(EQUIV_DIR)) && \
  { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; }; \
  grep -h 'Verdict' eqcheck.out | sed 's/^.*\] //'; \
  echo "equiv-netlists: $(EQUIV_NETLIST) against $(EQUIV_GOLDEN) exit $$status"; \
  test $$status -eq 0

.PHONY: equiv-netlists
equiv-netlists:
	$(call hashed,$(EQUIV_DIR)/inputs.sha256, \
	  $(EQUIV_NETLIST) $(EQUIV_GOLDEN) tools/equiv_netlists_job.yaml tools/drop_ports.py, \
	  $(EQUIV_WORDS) golden=$(EQUIV_GOLDEN), $(EQUIV_DIR)/eqcheck.out, \
	  $(EQUIV_NETLIST_STEPS))

# SIMULATION
# SIM_FILES lists the sources in order (RTL, models and bench, or a netlist
# with CELL_MODELS). Each run gets a folder named by top, seed and plusargs.
# SIM_MORE_TOPS names further top modules, elaborated beside SIM_TOP.
SIM_DIR      ?= build/sim
SIM_TOP      ?= $(TOP)_tb
SIM_SEED     ?= 1
SIM_PLUSARGS ?=
SIM_MORE_TOPS ?=
SIM_TIMESCALE ?= 1ns/1ps
SIM_NAME     ?= $(SIM_TOP)-$(SIM_SEED)$(subst $(space),,$(subst +,-,$(SIM_PLUSARGS)))
SIM_RUN_DIR   = $(SIM_DIR)/$(SIM_NAME)
CELL_MODELS  ?= $(SIM_DIR)/cells.v

SIM_WORDS = $(shell $(POPPY) --version 2>/dev/null) top=$(SIM_TOP) seed=$(SIM_SEED) \
  timescale=$(SIM_TIMESCALE) plusargs=$(SIM_PLUSARGS) files=$(SIM_FILES) \
  $(if $(SIM_MORE_TOPS),more_tops=$(SIM_MORE_TOPS))

SIM_STEPS = \
  printf '%s\n' $(SIM_FILES) > $(SIM_RUN_DIR)/files.f; \
  $(SIM) -f $(SIM_RUN_DIR)/files.f --top $(SIM_TOP) $(addprefix --top ,$(SIM_MORE_TOPS)) --seed $(SIM_SEED) --timescale $(SIM_TIMESCALE) $(SIM_PLUSARGS) \
    > $(SIM_RUN_DIR)/sim.log 2>&1; status=$$?; \
  tail -5 $(SIM_RUN_DIR)/sim.log; \
  echo "sim: $(SIM_NAME) exit $$status"; \
  test $$status -eq 0

.PHONY: sim
sim:
	@test -n "$(strip $(SIM_FILES))" || { echo "sim: SIM_FILES is empty"; exit 1; }
	$(call hashed,$(SIM_RUN_DIR)/inputs.sha256, \
	  $(SIM_FILES), $(SIM_WORDS), $(SIM_RUN_DIR)/sim.log, $(SIM_STEPS))

# Zero-delay models of every slow-corner cell, for netlist runs.
CELL_MODEL_STEPS = \
  $(GATESYN) models $(addprefix --lib ,$(SLOW_LIBS)) -o $(CELL_MODELS) > $(CELL_MODELS).log 2>&1

.PHONY: cell-models
cell-models:
	$(call hashed,$(CELL_MODELS).sha256, \
	  $(SLOW_LIBS), $(shell $(GATESYN) --version 2>/dev/null), $(CELL_MODELS), $(CELL_MODEL_STEPS))

# VERSIONS
.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version
