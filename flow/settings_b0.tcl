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

# TIES AT THE REGISTER FILES
# The write-mask pins are tied to 1. Each pin took a tie cell of its own
# (511 cells); runs of a macro's tied pins now share one (runs/r18).
set macro_tie_runs 1

# SETUP REPAIR AFTER THE TREE
# After the tree and on global routes two to four ends missed by under
# 10 ps, and the repair then resized up to 38,000 cells and rebuilt up to
# 2,734 cones over the whole block: two layouts of one netlist that differed
# only in their tie cells came out 1,100 logic cells apart (runs/r18). It
# now changes the cells of the failing paths alone.
set tree_repair_failing_only 1

# HOLD OF SIGN-OFF'S MODES IN THE ECO
# The ECO's first timing reads the SDC before the routed parasitics, so the
# port budgets stand at the estimate's mean clock arrival: it read +9.7 ps
# of hold where the SDC read again over the routed parasitics gives +2.1 ps
# at one port input (fab_wdat_data[197]), and sign-off -0.6 ps in the shift
# mode (runs/r18). The ECO times both of sign-off's modes so and repairs
# the ends under its margin in either.
set eco_hold_modes {func shift}
