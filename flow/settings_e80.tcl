# SETTINGS OF RELEASE 3.0 (home_agent_e80)
# Sourced after flow/settings.tcl through PNR_SETTINGS. The derivative runs
# at the block's 800 MHz with release 1.0's M6 and M7 straps, and takes
# release 2.0's settings for spares, port buffers, the Vt plan, the gated
# register-file clocks and hold repair. Each value differs from release 1.0's for a
# reason given here and in runs/.

# LIBRARIES
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

# FLOORPLAN
# From the level's first synthesis at 50% utilization (doc/plan.rst).
set core_width    232.686                   ;# 4,309 sites
set core_height   145.53                    ;# 539 rows

# POWER GRID
# At this level's lower power density the drop has room, so M5 keeps its
# first straps and leaves the tracks to the routing (runs/r17).
set m5_width      0.216

# PORT BUFFERS
set port_buffers_at_pins 1
set port_buffer_cell     BUFx3_ASAP7_75t_L

# SPARE CELLS
# Release 1.2's density of groups, on a 13 x 8 grid over the larger die;
# the points on the register-file row are left out.
set spare_columns     13
set spare_rows        8
set spare_group_gates {NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                       INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
                       BUFx2_ASAP7_75t_L}
set spare_group_flops 1
set spare_flop        SDFHx1_ASAP7_75t_L
set spare_tie         TIELOx1_ASAP7_75t_L
set spare_report      [file join $results_dir spares.csv]

# VT PLAN
set vt_short_hold   30
set vt_keep_slack   25
set vt_plan_stages  {route}

# CLOCK TREE
# Each register-file port's clock comes through its own gate, hung on the
# lifted feed of the pair's nearest register leaf with a buffer beside the
# pins; the second bank's pairs take the first bank's lift.
set macro_clock_lift   {*.u_wd.* 6 *.u_rr.* 4 *.u_rh.* 4}
# A slice's two banks share a pair, so a read-return gate drives macros in
# two neighbouring pairs: back to back (18 um) or at both ends (36 um).
set macro_gate_span    40.0

# HOLD REPAIR
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
