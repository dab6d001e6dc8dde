include = ["signoff/home_agent_e80.limits.toml", "signoff/home_agent_e80.power.toml"]
name = "home_agent_e80"
design = "build/e80/design.json"

# The SDC audit of the whole run takes about 1.6 s a port on this layout
# (2,296 ports, 453,559 pins) and passed the 60 minutes of patience 3
# (run 16a), so every time-out is doubled.
patience = 6

# Release 3.0: the derivative for long memory round trips. Release 2.0's
# sources (make b0-src) with e80/rtl.patch: N_ENTRIES = 80 and a read-return
# buffer of 96 lines in two banks of register files, each bank's ports
# gated as in release 2.0. make e80-src writes the design description:
# release 1.3's bench with four lines changed in copies (e80/bench_lines.txt),
# the cases written again by the copy's generator, the deep run among the
# bench runs, and the macro models that check the clock gates for both
# sizes (tb/ha_gate_check.sv, tb/ha_gate_check_64x64.sv). At 800 MHz, in
# an outline of its own (flow/floorplan_e80.tcl).
[files]
synth = "build/e80/synth/home_agent.v"
def = "build/e80/pnr/final.def"
gds = "build/e80/pnr/final.gds"

# FAULTS SEEDED IN THE SECOND BANK
# The new read-return bank is broken by hand (scripts/faults_e80.py writes
# the patches of e80/rtl.patch): the bank select inverted, the second
# bank's read gates shut, its write enable dropped and the slot from the
# free list cut to 6 bits. Among the bench runs only +test=full fills the
# buffer past slot 63, so it is the run that catches the last three.
[[fault]]
patch = "tests/cases/faults_e80/rr_bank_inverted.patch"
build = "make e80-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_e80/rh_read_gate_off.patch"
build = "make e80-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_e80/rh_write_enable_off.patch"
build = "make e80-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_e80/rr_slot_6_bits.patch"
build = "make e80-src"
fails = "bench"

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
# Both models check the register-file clock gates at every access; the
# 64x64 model uses the check module of tb/ha_gate_check.sv.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/ha_gate_check.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/ha_gate_check_64x64.sv"]

# DEEP RUN
# The bench's deep run is the run at 80 entries, the level's own size, but
# sign-off takes twelve bench runs at most and release 1.3's bench has
# twelve. It runs as a further bench of the same top and files, which
# coverage and mutants count; make e80-deep runs it on both netlists.
[[extra_bench]]
top = "home_agent_tb"
files = ["tb/ha_gate_check.sv", "tb/ha_gate_check_64x64.sv", "build/e80/src/rtl/macro/ICGx1_ASAP7_75t_L.sv", "build/e80/src/tb/ha_bench_pkg.sv", "build/e80/src/tb/ha_env_pkg.sv", "build/e80/src/tb/ha_link_hold.sv", "build/e80/src/tb/ha_mem_model.sv", "build/e80/src/tb/ha_ring_check.sv", "build/e80/src/tb/ha_tests_pkg.sv", "build/e80/src/tb/home_agent_tb.sv"]
plusargs = ["+test=deep +cases=build/e80/src/tests/cases"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["urst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

# POWER
[power]
mode = "func"
