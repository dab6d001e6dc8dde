include = ["signoff/home_agent.limits.toml", "signoff/home_agent.power.toml"]
name = "home_agent_eco"
design = "build/eco/src/design.json"

# Release 1.1: the release 1.0 layout with the invalid-code change made by
# eco/layout.tcl. The sources are the patched copy that make eco-src writes.
[files]
synth = "build/eco/synth/home_agent.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# FROZEN
# The fill under the four new cells is not counted as a change.
[frozen]
start = "build/pnr/final.def"           # the 1.0 routed database, as DEF: the sign-off reader takes no newer schema
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# GOALS OF THE CHANGE
# Four cells and the eight nets that they touch, with room for the fill
# that closes each cell's tail and the router's reroutes of neighbours.
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 40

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
