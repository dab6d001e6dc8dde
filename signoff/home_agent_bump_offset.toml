include = ["signoff/home_agent.limits.toml", "signoff/home_agent_bump_offset.power.toml"]
name = "home_agent_bump_offset"
design = "build/eco/src/design.json"

# Release 1.1 with its feed points moved by an offset of the bump array,
# as written by scripts/bump_offset.py.
[files]
synth = "build/eco/synth/home_agent.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# PLATFORM
[platform]
lef = ["build/stack/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/home_agent.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/home_agent.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 18 chains stitched by the layout flow, and the RTL ties scan_out to 0"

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
