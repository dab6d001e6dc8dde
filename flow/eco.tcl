source [file join [file dirname [info script]] setup.tcl]

# The tree is built, so the SDC propagates the clocks and puts the port
# budgets at the registers' mean arrival.
set ::clock_tree_built 1
load_stage 7_route
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# TIMING OF THE ROUTED LAYOUT
# The routed stage's own extraction is read, because extracting here would
# drop the router's patches from the database that is written below.
foreach corner $corners {
  read_spef -corner $corner [file join $results_dir 7_route.spef]
}
set start [report_slack_summary [file join $results_dir 8_eco_start_timing.rpt]]
set setup_miss [expr {[dict get $start setup] < $eco_setup_margin}]
set layout_hold_miss [expr {[dict get $start hold] < 0}]
set hold_miss $layout_hold_miss

# HOLD IN SIGN-OFF'S MODES
# The SDC above was read before the routed parasitics, so the port budgets
# stand at the estimate's mean clock arrival; sign-off times each mode with
# scan_en held and its own extraction. Each mode of eco_hold_modes is timed
# with the SDC read again in that mode over the routed parasitics. Those
# figures still read 2.7 ps more hold than sign-off's (runs/r18), so an end
# under eco_mode_hold_margin in such a mode is repaired to it in that mode,
# and only such ends: padding the ends that met it took 430 to 480 cells.
# The case of a mode is taken off before the next is read.
proc read_mode_constraints {mode} {
  unset_case_analysis [get_ports scan_en]
  if {$mode eq "layout"} {
    unset -nocomplain ::SIGNOFF_MODE
  } else {
    set ::SIGNOFF_MODE $mode
  }
  read_constraints
}
set mode_hold_misses {}
foreach mode $eco_hold_modes {
  read_mode_constraints $mode
  set mode_start [report_slack_summary [file join $results_dir 8_eco_start_timing_$mode.rpt]]
  puts "ECO: $mode mode, hold [format %.1f [dict get $mode_start hold]] ps at $hold_corner"
  if {[dict get $mode_start hold] < $eco_mode_hold_margin} {
    lappend mode_hold_misses $mode
  }
}
if {[llength $eco_hold_modes] > 0} {
  read_mode_constraints layout
}
if {[llength $mode_hold_misses] > 0} {
  set hold_miss 1
}

# Pins of every net, so that nets whose pins change or move can be found
# after the repair.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
  }
  return [lsort $pins]
}

if {!$setup_miss && !$hold_miss} {
  puts "ECO: nothing to fix, setup [format %.1f [dict get $start setup]] ps at $setup_corner,\
    hold [format %.1f [dict get $start hold]] ps at $hold_corner"
  set changed_nets 0
  set rerouted 0
} else {
  puts "ECO: repairing, setup [format %.1f [dict get $start setup]] ps, hold [format %.1f [dict get $start hold]] ps"

  # REPAIR
  array set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set before([$net getName]) [net_pins $net]
  }
  set fixed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend fixed_cells [$inst getName]
    }
  }
  remove_fillers
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$layout_hold_miss} {
    repair_hold $eco_hold_margin
  }
  set mode_hold_repair_args {}
  source_hook mode_hold_repair
  foreach mode $mode_hold_misses {
    read_mode_constraints $mode
    repair_hold $eco_mode_hold_margin $mode_hold_repair_args
  }
  if {[llength $mode_hold_misses] > 0} {
    read_mode_constraints layout
  }

  # Only new and resized cells may move.
  set locked {}
  foreach name $fixed_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # WIRES OF TOUCHED NETS
  set changed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed_nets
    }
  }
  puts "ECO: nets with new or moved pins: $changed_nets"
  global_route -end_incremental

  # DETAILED ROUTE AND FILL
  set_thread_count $route_threads
  set rerouted 1
  detailed_route -output_drc [file join $results_dir 8_eco_drc.rpt] -droute_end_iter $route_end_iter -verbose 1
  filler_placement $fill_masters
  global_connect
  check_supplies
  if {[catch {check_placement -verbose} result]} {
    stage_fail "placement is not legal after the ECO: $result"
  }
}

# ROUTER VIOLATIONS
# Without an ECO the routed stage's own count stands.
set drc_report [file join $results_dir [expr {$rerouted ? "8_eco_drc.rpt" : "7_route_drc.rpt"}]]
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"

# OUTPUTS BEFORE EXTRACTION
save_stage 8_eco
write_def [file join $results_dir final.def]
write_verilog [file join $results_dir 8_eco.v]
write_verilog [file join $results_dir final.v]

# TIMING AFTER THE ECO
if {$rerouted} {
  load_extracted_parasitics [file join $results_dir 8_eco.spef]
}
set end [report_slack_summary [file join $results_dir 8_eco_timing.rpt]]
set mode_lines {}
foreach mode $eco_hold_modes {
  read_mode_constraints $mode
  set mode_end [report_slack_summary [file join $results_dir 8_eco_timing_$mode.rpt]]
  lappend mode_lines [format "hold in %s mode %.1f ps after" $mode [dict get $mode_end hold]]
}
set channel [open [file join $results_dir 8_eco_summary.rpt] w]
puts $channel [format "setup %.1f ps before, %.1f ps after" [dict get $start setup] [dict get $end setup]]
puts $channel [format "hold %.1f ps before, %.1f ps after" [dict get $start hold] [dict get $end hold]]
foreach line $mode_lines {
  puts $channel $line
}
puts $channel "nets rerouted: $changed_nets"
puts $channel "router violations: $violations"
close $channel
report_design_area
if {$violations > 0} {
  stage_fail "the ECO leaves $violations router violations, see $drc_report"
}
