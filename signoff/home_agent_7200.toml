include = ["signoff/home_agent_7200.limits.toml", "signoff/home_agent_7200.power.toml"]
design = "build/g7200/design.json"

# The 900 MHz grade: release 1.1's sources (the patched copy that make
# eco-src writes) laid out afresh at uclk 1.111 ns in the same slot. make
# g7200-src writes the design description, with every bench run at
# +period_ns=1.111.
[files]
synth = "build/g7200/synth/home_agent.v"
def = "build/g7200/pnr/final.def"
gds = "build/g7200/pnr/final.gds"

# SAME SLOT
# Ports, pins, pin order and outline are those of release 1.0's routed
# layout, which make rebuilds beside the grade. Placement and the clock
# tree are the grade's own.
[frozen]
start = "build/pnr/final.def"           # as DEF: the sign-off reader takes no newer database schema
keep = ["ports", "pins", "pin_order", "outline"]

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
