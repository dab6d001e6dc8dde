# SETTINGS OF THE 900 MHZ GRADE (home_agent_7200)
# Sourced after flow/settings.tcl through PNR_SETTINGS, so that every stage
# of the same scripts takes the grade's values. Each value differs from
# the 800 MHz block's for a reason given here and in runs/.

# CLOCK
# The functional uclk period in ps, read by constraints/home_agent.sdc.
set ::UCLK_PERIOD 1111

# POWER GRID
# The same bumps carry about 9% more current (runs/r13). M5 keeps its wider
# straps, and M6 takes the widest strap of its width table on a wider pitch,
# which holds the layer's conductance within its 20% of the tracks (runs/r17).
set m5_width      0.312
set m6_width      0.544                     ;# 19.8% of the M6 tracks
set m6_pitch      7.29

# PORT BUFFERS
# Each port's own buffer, LVT, with no buffer of global placement's between
# it and the pin (runs/r13).
set port_buffers_at_pins 1
set port_buffer_cell     BUFx3_ASAP7_75t_L

# SPARE CELLS
# About 1% of the logic cells in groups on a 10 x 7 grid; the points on the
# register-file row are left out.
set spare_columns     10
set spare_rows        7
set spare_group_gates {NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                       INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
                       BUFx2_ASAP7_75t_L}
set spare_group_flops 1
set spare_flop        SDFHx1_ASAP7_75t_L
set spare_tie         TIELOx1_ASAP7_75t_L
set spare_report      [file join $results_dir spares.csv]

# VT PLAN
# SLVT off the input ports' cones and off paths with under 30 ps of hold
# slack, where its setup slack stays over 25 ps without it. Only at the
# route stage: done before the tree's hold repair as well, it cost 440
# hold buffers and 19 ps of setup slack (runs/r13).
set vt_short_hold   30
set vt_keep_slack   25
set vt_plan_stages  {route}
