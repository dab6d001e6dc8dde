source [file join [file dirname [info script]] setup.tcl]

# The tree is built, so the SDC propagates the clocks and puts the port
# budgets at the registers' mean arrival.
set ::clock_tree_built 1
load_stage 6_cts
set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $route_congestion_report -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set tree_setup_repair_args {}
source_hook tree_setup_repair
repair_timing -setup -setup_margin $setup_margin {*}$tree_setup_repair_args
set vt_stage route
source [file join $flow_dir vt_plan.tcl]
repair_hold $hold_margin
detailed_placement
check_supplies

# FINAL GLOBAL ROUTE
# Routed afresh after the repair, so that the markers counted are those of
# the routes that detailed routing will follow. A fixed count of rounds
# turns off the early end, which once stopped with one track left over.
clear_markers
global_route -congestion_report_file $route_congestion_report -allow_congestion -verbose \
  -congestion_iterations 100
set overflow [congestion_hotspots [file join $results_dir 7_route_hotspots.rpt]]
puts "global route congestion markers: $overflow"

# OVERFLOW AND TIMING GATE
# Detailed routing starts only from a global route without overflow and with
# timing within reach of an ECO.
estimate_parasitics -global_routing
set worst [report_slack_summary [file join $results_dir 7_route_global_timing.rpt]]
# One or two gcells over by a track, where the rows still hold free tracks,
# are left to the detailed router, since it routes within the reserve that
# the adjustment keeps back. Lower reserves only moved such a gcell.
set overflow_limit 2
if {$overflow > $overflow_limit} {
  stage_fail "global route leaves $overflow congested gcells, see $route_congestion_report"
}
if {[dict get $worst setup] < $route_setup_floor} {
  stage_fail "setup at global route is [format %.1f [dict get $worst setup]] ps, below $route_setup_floor ps"
}

# ANTENNAS
set antenna_report [file join $results_dir 7_route_antenna.rpt]
set antenna_nets [check_antennas -report_file $antenna_report]
puts "antenna violations at global route: $antenna_nets"
if {$antenna_nets > 0} {
  stage_fail "antenna violations at global route, where the kit has no rules: $antenna_nets"
}

# DETAILED ROUTE
set_thread_count $route_threads
set drc_report [file join $results_dir 7_route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iter -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"

# FILL AND SUPPLIES
filler_placement $fill_masters
global_connect
check_supplies
if {[catch {check_placement -verbose} result]} {
  stage_fail "placement is not legal after fill: $result"
}

# OUTPUTS BEFORE EXTRACTION
# Extraction drops the router's patches, so the database and the DEF are
# written first.
save_stage 7_route
write_def [file join $results_dir final.def]
write_verilog [file join $results_dir 7_route.v]
write_verilog [file join $results_dir final.v]

# WIRE LENGTH
set length 0
set vias 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
set summary [file join $results_dir 7_route_summary.rpt]
set channel [open $summary w]
puts $channel [format "wire length: %.0f um" [expr {$length / double([$block getDbUnitsPerMicron])}]]
puts $channel "router violations: $violations"
puts $channel "global route congestion markers: $overflow"
close $channel
report_wire_length -summary

# TIMING ON EXTRACTED WIRES
load_extracted_parasitics [file join $results_dir 7_route.spef]
report_slack_summary [file join $results_dir 7_route_timing.rpt]
report_design_area
if {$violations > 0} {
  stage_fail "the router leaves $violations violations, see $drc_report"
}
