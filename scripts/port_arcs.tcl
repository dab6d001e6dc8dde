source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

proc fail {message} {
  puts stderr "port_arcs: FAIL, $message"
  exit 1
}

# SESSION
# PORT_ARCS_OF is block (the routed database with the corner's SPEF) or
# model (the Liberty view alone, in a wrapper of the block).
foreach name {PORT_ARCS_OF PORT_ARCS_MODE PORT_ARCS_CORNER VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set of $::env(PORT_ARCS_OF)
set mode $::env(PORT_ARCS_MODE)
set corner $::env(PORT_ARCS_CORNER)
if {$of ni {block model} || $mode ni {func shift}} {
  fail "unknown session $of $mode"
}
set views [file normalize $::env(VIEWS_DIR)]
set library ${design}_${mode}_$corner
set view [file join $views $library.lib]
if {![file isfile $view]} {
  fail "missing $view"
}
set start [clock seconds]

# DESIGN
if {$of eq "block"} {
  set spef [file join $views ${design}_$corner.spef]
  if {![file isfile $spef]} {
    fail "missing $spef"
  }
  set ::corners [list $corner]
  read_libraries
  read_db [file join $results_dir $::env(VIEW_STAGE).odb]
  read_spef -corner $corner $spef
  # Read only for its arcs, which give each port its clock.
  read_liberty $view
} else {
  read_liberty $view
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fail "$view holds no cell $design"
  }
  set buses [dict create]
  set scalars [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 1]} {
        dict set buses $bus [list $direction $bit]
      }
    } else {
      dict set scalars $name $direction
    }
  }
  set names [concat [dict keys $scalars] [dict keys $buses]]
  set wrapper [file join $views port_arcs_wrapper.v]
  set channel [open $wrapper w]
  puts $channel "module wrapper ([join $names {, }]);"
  dict for {name direction} $scalars {
    puts $channel "  $direction $name;"
  }
  dict for {bus range} $buses {
    lassign $range direction msb
    puts $channel "  $direction \[$msb:0\] $bus;"
  }
  puts $channel "  $design u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design wrapper
}

# PORT CLOCKS FROM THE VIEW
set func_uclk [expr {[info exists ::UCLK_PERIOD] ? $::UCLK_PERIOD : 1250}]
set periods [dict get [list func [list uclk $func_uclk rclk 1000] shift {uclk 10000 rclk 10000}] $mode]
set port_clock [dict create]
foreach arc [get_timing_edges -of_objects [get_lib_cells $library/$design]] {
  if {![regexp {^\S+ (\S+) -> (\S+)$} [get_property $arc full_name] -> from to]} {
    fail "unread arc [get_property $arc full_name]"
  }
  if {![dict exists $periods $from] || [dict exists $periods $to]} continue
  if {[dict exists $port_clock $to] && [dict get $port_clock $to] ne $from} {
    fail "$to has arcs from both clocks"
  }
  dict set port_clock $to $from
}
if {[dict size $port_clock] == 0} {
  fail "$view has no port arcs"
}

# BARE CONSTRAINTS
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
# Propagated in both sessions. With an ideal clock the timer takes the
# view's clock-tree path off its arcs, which already hold the insertion
# delay.
set_propagated_clock [all_clocks]
if {$of eq "block"} {
  set_derates
} else {
  # The view holds the block's derates in its setup and hold arcs but has
  # nominal clock-to-output arcs. Derate it as the chip will, on delays
  # only: that scales the output arcs and leaves the checks as written.
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late [expr {1.0 + $ocv_derate}]
}
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
set_load 5 [all_outputs]
# The mode's SDC takes the resets' hold checks out, so the view has none.
set_false_path -hold -from [get_ports {urst_n rrst_n}]

# PORT DELAYS
# A port without an arc in the view is timed on both clocks, so that a
# path of the block's that the view lacks shows up.
set ports {}
foreach direction {input output} {
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_name $port]
    if {[dict exists $periods $name]} continue
    if {[dict exists $port_clock $name]} {
      set clocks [dict get $port_clock $name]
    } else {
      set clocks [dict keys $periods]
    }
    foreach clock $clocks {
      if {$direction eq "input"} {
        set_input_delay 0 -clock $clock -add_delay $port
      } else {
        set_output_delay 0 -clock $clock -add_delay $port
      }
    }
    lappend ports $name $direction [expr {[llength $clocks] == 1 ? $clocks : "-"}]
  }
}

# SLACKS
puts "port_arcs: $of $mode at $corner, [dict size $port_clock] ports with arcs, slacks in ps"
foreach {name direction clock} $ports {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {kind delay} {setup max hold min} {
    set slacks [lmap path [find_timing_paths $through [get_ports $name] -path_delay $delay] {get_property $path slack}]
    if {[llength $slacks] == 0} {
      puts "none $name $clock $kind"
    } else {
      puts [format "arc %s %s %s %.2f" $name $clock $kind [tcl::mathfunc::min {*}$slacks]]
    }
  }
}
puts "port_arcs: done in [expr {[clock seconds] - $start}] s"
