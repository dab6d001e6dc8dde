# PATHS
set design        home_agent
set platform_dir  [file join $::env(FLOW_HOME) platforms asap7]
set stack_dir     [file normalize $::env(STACK_DIR)]
set results_dir   [file normalize $::env(RESULTS_DIR)]
set netlist_file  [file normalize $::env(NETLIST)]
set sdc_files     [lmap path $::env(SDC_FILES) {file normalize $path}]
set thread_count  8

# LIBRARIES
set vt_flavours   {L R SL}                  ;# LEF tags; Liberty names them LVT, RVT, SLVT
set macro_master  fakeregfile_128x64
set macro_masters [list $macro_master]      ;# every register-file master of the level
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# CORNERS AND DERATES
set corners       {SS FF}
set setup_corner  SS
set hold_corner   FF
set ocv_derate    0.05
set macro_derate  0.10

# FLOORPLAN
set site_name     asap7sc7p5t
set core_margin   2.16                      ;# common multiple of the 0.27 rows and the 0.048 M4 tracks
set core_width    191.376                   ;# 3,544 sites
set core_height   119.61                    ;# 443 rows
set macro_channel 9.082                     ;# pins of a pair face each other across it
set pair_pitch    27.0                      ;# ten M5 strap pitches, so every pin edge meets the straps alike
set macro_halo    1.0
set tap_master    TAPCELL_ASAP7_75t_L
set tap_distance  25

# PINS
set pin_spacing_tracks 2
set ring_band_height   24.0                 ;# west and east pins of the ring, from the north corner
set pin_corner_keepout 3.0
# The pin slots are counted from release 1.0's first straps (width, pitch
# and offset), so that every pin keeps its place while the grid changes.
set pin_slot_straps {M5 {0.216 2.7 0.3} M6 {0.416 5.4 0.513} M7 {0.60 4.86 1.35}}

# POWER GRID
set power_pins    {^VDD$}
set ground_pins   {^VSS$}
set rail_width    0.018
set m5_width      0.312                     ;# takes back the drop of the narrower M6 and M7 straps (runs/r17)
set m5_pitch      2.7
set m5_offset     0.3
set m6_width      0.288                     ;# 17.4% of the M6 tracks, under the 20% limit
set m6_pitch      5.4
set m6_offset     0.513
set m7_width      0.544                     ;# 29.9% of the M7 tracks, under the 30% limit
set m7_pitch      4.86
set m7_offset     1.35
set m67_cut_pitch 0.078                     ;# V6 cuts 46 nm apart; the default array breaks V6 spacing
set bump_pitch    25.0
set bump_offset   {12.5 12.5}
set bump_pad      12.0
set supply_volts  0.63                      ;# SS corner
set macro_power   0.002                     ;# watts per macro in the drop estimate

# PLACEMENT
set place_density 0.60
set scan_chains_uclk 16
set scan_chains_rclk 2
set scan_band_height 10.0

# REPAIR
set max_fanout    24
set setup_margin  0
set slew_margin   10
set cap_margin    10
# 1: the tied pins of each macro share a tie cell a run (flow/macro_ties.tcl);
# 0: repair gives each tied pin its own.
set macro_tie_runs 0
# 1: setup repair after the tree changes the cells of failing paths alone;
# 0: it sizes and rebuilds logic over the whole block whenever an end fails.
set tree_repair_failing_only 0

# CLOCK TREE
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_gate_span    [expr {$macro_channel + 2 * $macro_halo}]   ;# um between the pins of one gate: a pair's channel
# Tree levels by which a macro's clock buffer hangs above the nearest
# register leaf, by instance name. Earlier clocks at the macros trade the
# setup slack of their input paths for hold at their inputs.
set macro_clock_lift   {*.u_wd.* 3 *.u_rr.* 2}   ;# input setup at SS pays for it (runs/r09)
# Tree levels by which the registers that take an input port through
# buffers alone are clocked ahead of their leaf, by register name; the
# ports named below keep their leaves. None is lifted: a lift moved the
# same hold buffers to the registers' next stage (runs/r09).
set port_input_lift    {* 0}
set port_input_skip    {uclk rclk urst_n rrst_n scan_en scan_in}
set clock_max_skew     20                   ;# ps; a tighter tree makes the gated port registers less late (runs/r09)
set clock_sink_slew    60                   ;# ps at SS, so that TT stays under the 60 ps bar
set hold_margin        15                   ;# ps; left for the chip's own hold and the extraction's spread
# Cells freed for hold repair alone: off the dont-use list only while it
# runs, so that synthesis and setup repair never take them. None here.
set hold_cells         {}

# GLOBAL ROUTE
set signal_layers     M2-M7
set clock_layers      M4-M7
set layer_adjustment  0.25
set congestion_report [file join $results_dir 5_groute_congestion.rpt]
set route_congestion_report [file join $results_dir 7_route_congestion.rpt]
# Routing keeps 15% back on M2 and M3, where pin access crowds, and a tenth
# above, where the ring band's straight runs fill the tracks well. Higher
# reserves left the tracker's corner under the ring overflowed by 1 to 56
# tracks, all of them free in the rows (GRT-9010).
set route_adjustments {M2-M3 0.15 M4-M7 0.1}
set route_setup_floor  -25                  ;# ps; a worse global route is not detail routed

# DETAILED ROUTE
set route_threads     8
set route_end_iter    64
set fill_masters      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each flavour, since a row keeps its implant
set extraction_rules  [file join $platform_dir rcx_patterns.rules]

# ECO
set eco_setup_margin  0
set eco_hold_margin   5
set eco_hold_modes    {}                   ;# sign-off's modes whose hold the ECO also checks (func, shift)
set eco_mode_hold_margin 5                 ;# ps; hold that the ECO keeps in those modes

# LOCAL OVERRIDES
# A run can take a file of further set commands, for trials and for the
# flow's own failure tests, without editing this one.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
