include = ["signoff/home_agent_e80.limits.toml", "signoff/home_agent_e80_bump_offset.power.toml"]
name = "home_agent_e80_bump_offset"
design = "build/e80/design.json"

# Release 3.0 with its feed points moved by the worst offset that the bump
# placement rule allows (make e80-bump-offset-ir writes them).
[files]
synth = "build/e80/synth/home_agent.v"
def = "build/e80/pnr/final.def"
gds = "build/e80/pnr/final.gds"

# PLATFORM
[platform]
lef = ["build/stack/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/home_agent.sdc", "constraints/home_agent_e80.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/home_agent.sdc", "constraints/home_agent_e80.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the spare flops among them, are swapped in or added and the 18 chains stitched by the layout flow, and the RTL ties scan_out to 0"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/ha_gate_check.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/ha_gate_check_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["urst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

# POWER
[power]
mode = "func"
