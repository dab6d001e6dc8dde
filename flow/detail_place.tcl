source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place_gp
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]
check_constraints

# PORT BUFFERS
# Every switching port gets its own buffer beside the pin, so the outside
# driver and load see one cell and the port paths start and end alike.
# Global placement's timing mode leaves buffers of its own, and where one
# is a port's only load or driver, buffer_ports takes it as the port's
# buffer wherever it was placed (release 1.0 has 65 ports so, up to 74 um
# from the pin). The grade takes those out first and names an LVT buffer.
set port_buffer_options {}
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
  set placement_buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {uclk rclk}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend placement_buffers [$inst getName]
    }
  }
  puts "placement buffers on ports removed: [llength $placement_buffers]"
  if {[llength $placement_buffers] > 0} {
    remove_buffers {*}$placement_buffers
  }
  set port_buffer_options [list -buffer_cell $port_buffer_cell]
}
buffer_ports -inputs -outputs {*}$port_buffer_options

# Repair may otherwise hang logic straight on a port when it rewrites a path
# (fab_rsp_ready lost its buffer so), so every net between a pin and its own
# buffer is held out of repair.
set held_port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  $net setDoNotTouch 1
  incr held_port_nets
}
puts "port nets held out of repair: $held_port_nets"

if {$macro_tie_runs} {
  source [file join $flow_dir macro_ties.tcl]
}

# ELECTRICAL REPAIR
# The fanout bound also gives scan_en and the resets their buffer trees.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_supplies

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_supplies
if {[catch {check_placement -verbose} result]} {
  stage_fail "placement is not legal: $result"
}

# SCAN ENABLE TREE
set scan_enable_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "scan_en drives $scan_enable_loads pins directly"
if {$scan_enable_loads > $max_fanout} {
  stage_fail "scan_en has no buffer tree ($scan_enable_loads loads)"
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report [file join $results_dir 4_place_timing.rpt]
set channel [open $report w]
foreach clock {uclk rclk} {
  set worst [lindex [find_timing_paths -path_group $clock -path_delay max -corner $setup_corner] 0]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -corner $setup_corner \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [$path slack]}]
    incr failing
  }
  set line [format "%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst end %s" $clock \
              [expr {[$worst slack] * 1e12}] [expr {$total * 1e12}] $failing [get_full_name [$worst pin]]]
  puts $line
  puts $channel $line
}
close $channel
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded >> $report
report_checks -path_delay min -corner $hold_corner -group_path_count 3 >> $report
report_design_area

# POWER GRID DROP ESTIMATE
foreach inst [macro_insts] {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner $setup_corner
}
foreach net {VDD VSS} {
  set sources [file join $results_dir bump_sources_$net.csv]
  analyze_power_grid -net $net -corner $setup_corner -vsrc $sources
}

save_stage 4_place
write_verilog [file join $results_dir 4_place.v]
