source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $thread_count

proc stage_fail {message} {
  puts stderr "FLOW-ERROR: $message"
  exit 1
}

# LIBRARIES
proc liberty_files {corner} {
  set lib_dir [file join $::platform_dir lib NLDM]
  set files {}
  foreach flavour $::vt_flavours {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      lappend files [file join $lib_dir asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date$suffix]
    }
  }
  # The macros have a typical view only, so both corners take it.
  foreach master $::macro_masters {
    lappend files [file join $lib_dir $master.lib]
  }
  return $files
}

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical_libraries {} {
  read_lef [file join $::stack_dir asap7_tech_m7.lef]
  foreach flavour $::vt_flavours {
    read_lef [file join $::platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  foreach master $::macro_masters {
    read_lef [file join $::platform_dir lef $master.lef]
  }
}

# CONSTRAINTS
# The SDC is sourced with get_* wrapped, because an unmatched name is only a
# warning in the timer and would leave a constraint silently dropped.
proc read_constraints {} {
  set ::sdc_misses {}
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::strict_$command
    proc ::$command args [string map [list COMMAND $command] {
      set found [::strict_COMMAND {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_misses "COMMAND $args"
      }
      return $found
    }]
  }
  foreach file $::sdc_files {
    read_sdc $file
  }
  foreach command $commands {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
      puts stderr "SDC name matches nothing: $miss"
    }
    stage_fail "[llength $::sdc_misses] SDC names match nothing"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  puts $text
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
    stage_fail "$count unconstrained endpoints"
  }
}

# PARASITICS AND DERATES
proc set_parasitics_model {} {
  source [file join $::stack_dir setRC.tcl]
  set_wire_rc -clock -layer M5
}

proc set_derates {} {
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late [expr {1.0 + $::ocv_derate}]
  foreach master $::macro_masters {
    set macro_cells [get_lib_cells */$master]
    set_timing_derate -cell_delay -early [expr {1.0 - $::macro_derate}] $macro_cells
    set_timing_derate -cell_delay -late [expr {1.0 + $::macro_derate}] $macro_cells
  }
}

proc set_cell_limits {} {
  set_dont_use $::dont_use
}

# Hold repair, with the cells of hold_cells freed for it alone.
proc repair_hold {margin {options {}}} {
  set freed {}
  foreach pattern $::hold_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] == 0} {
      stage_fail "hold cell $pattern is in no library"
    }
    lappend freed {*}$cells
  }
  if {[llength $freed] > 0} {
    unset_dont_use $freed
  }
  repair_timing -hold -hold_margin $margin {*}$options
  if {[llength $freed] > 0} {
    set_dont_use $freed
  }
}

# STAGE LOADING
proc load_netlist {} {
  read_physical_libraries
  read_libraries
  read_verilog $::netlist_file
  link_design $::design
  read_constraints
  set_parasitics_model
  set_derates
  set_cell_limits
}

proc load_stage {name} {
  read_libraries
  read_db [file join $::results_dir $name.odb]
  read_constraints
  set_parasitics_model
  set_derates
  set_cell_limits
}

proc save_stage {name {with_def 1}} {
  write_db [file join $::results_dir $name.odb]
  if {$with_def} {
    write_def [file join $::results_dir $name.def]
  }
}

# SUPPLY CHECKS
proc check_supplies {} {
  global_connect
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    puts stderr "unconnected supply pins: [lrange $open 0 19]"
    stage_fail "[llength $open] supply pins are on no net"
  }
}

# MACROS
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macro_masters} {
      lappend found $inst
    }
  }
  return $found
}

# HOOKS
# A hook file of the same name under PNR_HOOKS, where one exists, adds the
# tool's own options to a step.
proc source_hook {name} {
  if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    return
  }
  set file [file join $::env(PNR_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# SLACK SUMMARY
proc slack_line {clock kind corner} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set worst [lindex [find_timing_paths -path_group $clock -path_delay $delay -corner $corner] 0]
  if {$worst eq ""} {
    return [list [format "%s %s %s: no paths" $clock $kind $corner] 0.0]
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [$path slack]}]
    incr failing
  }
  set slack [expr {[$worst slack] * 1e12}]
  set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst end %s" \
              $clock $kind $corner $slack [expr {$total * 1e12}] $failing [get_full_name [$worst pin]]]
  return [list $line $slack]
}

# Writes setup at the slow corner and hold at the fast one for each clock,
# and returns the worst of each in ps.
proc report_slack_summary {report} {
  set channel [open $report w]
  set worst [dict create setup 1e9 hold 1e9]
  foreach clock {uclk rclk} {
    foreach {kind corner} [list setup $::setup_corner hold $::hold_corner] {
      lassign [slack_line $clock $kind $corner] line slack
      puts $line
      puts $channel $line
      if {$slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
    }
  }
  close $channel
  report_checks -path_delay max -corner $::setup_corner -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded >> $report
  report_checks -path_delay min -corner $::hold_corner -group_path_count 3 -format full_clock_expanded >> $report
  return $worst
}

# EXTRACTED PARASITICS
proc load_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# CONGESTION BY REGION
# The markers of the global router's congestion report are binned into a
# coarse grid, so that hot spots can be read against the floorplan.
proc congestion_hotspots {summary} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin 10.0
  array set hot {}
  set markers 0
  foreach category [$block getMarkerCategories] {
    foreach marker [$category getAllMarkers] {
      set box [$marker getBBox]
      set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
      set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
      incr hot($column,$row)
      incr markers
    }
  }
  set channel [open $summary w]
  puts $channel "congestion markers: $markers"
  foreach key [lsort -command [list apply {{counts a b} {expr {[dict get $counts $b] - [dict get $counts $a]}}} [array get hot]] [array names hot]] {
    lassign [split $key ,] column row
    puts $channel [format "x %5.0f-%-5.0f y %5.0f-%-5.0f um: %d" [expr {$column * $bin}] [expr {($column + 1) * $bin}] \
      [expr {$row * $bin}] [expr {($row + 1) * $bin}] $hot($key)]
  }
  close $channel
  return $markers
}

proc clear_markers {} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    odb::dbMarkerCategory_destroy $category
  }
}
