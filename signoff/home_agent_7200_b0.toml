include = ["signoff/home_agent_7200.limits.toml", "signoff/home_agent_7200.power.toml"]
name = "home_agent_7200_b0"
design = "build/b0/design.json"

# Release 2.0: the grade's full-layer revision. Release 1.3's sources (the
# patched copy that make e7200-src writes) with b0/rtl.patch, which gates
# each register-file port's clock by its enable, laid out afresh at uclk
# 1.111 ns in the same slot with the revision's settings. make b0-src writes
# the design description: every bench run at +period_ns=1.111, with the
# macro model that checks the clock gates (tb/ha_gate_check.sv).
[files]
synth = "build/b0/synth/home_agent.v"
def = "build/b0/pnr/final.def"
gds = "build/b0/pnr/final.gds"

# SAME SLOT
# Ports, pins, pin order and outline are those of release 1.2's routed
# layout, which make rebuilds beside the revision.
[frozen]
start = "build/g7200/pnr/final.def"     # as DEF: the sign-off reader takes no newer database schema
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS OF THE REVISION
# The workload's power with the gated register-file clocks, and fewer logic
# instances and less cell area than release 1.2 (73,073 and 10,701.1 um2).
[[goal]]
figure = "power_mw"
max = 60

[[goal]]
figure = "placed_cells"
max = 73072

[[goal]]
figure = "cell_area_um2"
max = 10701

# FAULTS SEEDED IN THE CHANGE
# Each register-file port gate is broken by hand (scripts/faults_b0.py
# writes the patches of b0/rtl.patch): a gate that never opens, one that
# opens a cycle late, a pair's read and write clocks swapped and a gate on
# the wrong enable. The bench with the gate-checking macro model must catch
# every one.
[[fault]]
patch = "tests/cases/faults_b0/rr_read_gate_off.patch"
build = "make b0-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_b0/wd_write_gate_off.patch"
build = "make b0-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_b0/rr_write_gate_late.patch"
build = "make b0-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_b0/wd_gates_swapped.patch"
build = "make b0-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_b0/wd_read_gate_enable.patch"
build = "make b0-src"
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
# The model checks the register-file clock gates at every access.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/ha_gate_check.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["urst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

# POWER
[power]
mode = "func"
