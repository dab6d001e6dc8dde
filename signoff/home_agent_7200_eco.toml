include = ["signoff/home_agent_7200.limits.toml", "signoff/home_agent_7200.power.toml"]
name = "home_agent_7200_eco"
design = "build/e7200/design.json"

# Release 1.3: the 900 MHz grade with the ID version and the CONTROL
# register, laid out by the grade's flow in release 1.2's slot. The sources
# are the patched copy that make e7200-src writes; the bench runs at
# +period_ns=1.111, the workload's activity with them.
[files]
synth = "build/e7200/synth/home_agent.v"
def = "build/e7200/pnr/final.def"
gds = "build/e7200/pnr/final.gds"

# FROZEN
# Release 1.0's slot: its ports, pins, pin order and outline.
[frozen]
start = "build/pnr/final.def"           # as DEF: the sign-off reader takes no newer database schema
keep = ["ports", "pins", "pin_order", "outline"]

# FAULTS SEEDED IN THE CHANGE
# The mutant draw may miss the lines of the change, so each changed line is
# broken by hand (scripts/faults_7200.py writes the patches of
# eco/rtl_7200.patch), and the bench must catch every one.
[[fault]]
patch = "tests/cases/faults_7200/id_version.patch"
build = "make e7200-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_7200/write_strobe.patch"
build = "make e7200-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_7200/reset_term.patch"
build = "make e7200-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_7200/hold_reads.patch"
build = "make e7200-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_7200/hold_writebacks.patch"
build = "make e7200-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_7200/hold_snoops.patch"
build = "make e7200-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_7200/hold_mem_writes.patch"
build = "make e7200-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_7200/hold_errors.patch"
build = "make e7200-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_7200/read_back.patch"
build = "make e7200-src"
fails = "bench"

# PLATFORM
[platform]
lef = ["build/stack/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

# MODES
# The SDC takes the grade's uclk period from UCLK_PERIOD, in ps.
[[mode]]
name = "func"
sdc = ["constraints/home_agent.sdc"]
vars = { UCLK_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/home_agent.sdc"]
vars = { UCLK_PERIOD = "1111" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the spare flops among them, are swapped in or added and the 18 chains stitched by the layout flow, and the RTL ties scan_out to 0"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["urst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

# POWER
[power]
mode = "func"
