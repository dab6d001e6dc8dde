# SETTINGS OF RELEASE 2.0 (home_agent_7200_b0)
# The 900 MHz grade's settings, then what the revision changes, by stage.
source [file join [file dirname [file normalize [info script]]] settings_7200.tcl]

# CLOCK TREE
# Each register-file port's clock comes through its own gate, which the
# tree stage hangs on the feed that these levels give, with a buffer beside
# the pair's pins. The gate and buffer take about 75 ps at SS where release
# 1.2's buffer alone took 30, so each gate hangs higher in the tree to keep
# the macros' clock arrival (runs/r15).
set macro_clock_lift   {*.u_wd.* 6 *.u_rr.* 4}

# HOLD REPAIR
# The library's hold buffers, freed for hold repair alone: they give two to
# three times a BUFx2's delay at FF for a little more area. Synthesis and
# setup repair keep the dont-use list.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
