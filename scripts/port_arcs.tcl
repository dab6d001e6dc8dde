# Port timing of the block, or of its Liberty view, under the same bare
# constraints, one session each:
#   PORT_ARCS_OF=block  the routed database with its SPEF, derated 5%
#                       (10% on the register files), as the views session
#   PORT_ARCS_OF=model  the Liberty view alone, in a wrapper of the block
# Both sessions set only the clocks (propagated in the block), a zero
# input or output delay at each port named in PORT_ARCS_PORTS and the 5 fF
# output load; neither has a driving cell. For each port the session
# prints the setup and the hold slack of the worst path through it, so
# that the difference of the two sessions is the view's error.
# Environment: PORT_ARCS_OF, PORT_ARCS_PORTS (port:clock pairs),
# PORT_ARCS_CORNER, VIEWS_DIR, STACK_DIR, FLOW_HOME, RESULTS_DIR (block).

proc fail {message} {
  puts stderr "port_arcs: FAIL, $message"
  exit 1
}
foreach name {PORT_ARCS_OF PORT_ARCS_PORTS PORT_ARCS_CORNER VIEWS_DIR STACK_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set of $::env(PORT_ARCS_OF)
set corner $::env(PORT_ARCS_CORNER)
set views $::env(VIEWS_DIR)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set design home_agent
set periods {uclk 1250 rclk 1000}

proc kit_liberty {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      lappend files [file join $::platform lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date$suffix]
    }
  }
  lappend files [file join $::platform lib NLDM fakeregfile_128x64.lib]
  return $files
}

switch -- $of {
  block {
    foreach path [kit_liberty $corner] {
      read_liberty $path
    }
    read_db [file join $::env(RESULTS_DIR) 8_eco.odb]
    read_spef [file join $views ${design}_$corner.spef]
  }
  model {
    set lib [file join $views ${design}_func_$corner.lib]
    if {![file isfile $lib]} {
      fail "missing $lib"
    }
    read_liberty $lib
    # A wrapper with the block as one instance and every port brought out.
    set wrapper [file join $views port_arcs_wrapper.v]
    set cell [get_lib_cells ${design}_func_$corner/$design]
    set names {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      regsub {\[\d+\]$} $name {} bus
      dict set names $bus 1
    }
    # Bus widths from the view's pins.
    set widths [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        if {![dict exists $widths $bus] || $bit > [dict get $widths $bus]} {
          dict set widths $bus $bit
        }
      }
    }
    set channel [open $wrapper w]
    puts $channel "module wrapper ([join [dict keys $names] {, }]);"
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {[regexp {\[} $name]} continue
      puts $channel "  [expr {[get_property $pin direction] eq "output" ? "output" : "input"}] $name;"
    }
    dict for {bus msb} $widths {
      set pin [get_lib_pins ${design}_func_$corner/$design/${bus}\[0\]]
      puts $channel "  [expr {[get_property $pin direction] eq "output" ? "output" : "input"}] \[$msb:0\] $bus;"
    }
    puts $channel "  $design u_block ([join [lmap bus [dict keys $names] {format .%s(%s) $bus $bus}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design wrapper
  }
  default {
    fail "unknown PORT_ARCS_OF $of"
  }
}

dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
# Propagated in both: the view carries the tree's insertion delay as its
# clock pins' clock-tree path, which the timer adds only to a propagated
# clock.
set_propagated_clock [all_clocks]
if {$of eq "block"} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
}
set_case_analysis 0 [get_ports scan_en]
set_load 5 [all_outputs]

puts "port_arcs: $of at $corner, slacks in ps"
foreach entry $::env(PORT_ARCS_PORTS) {
  lassign [split $entry :] port clock
  set object [get_ports $port]
  if {$object eq ""} {
    fail "no port $port"
  }
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
    set from [list -from $object]
  } else {
    set_output_delay 0 -clock $clock $object
    set from [list -to $object]
  }
  foreach {kind delay} {setup max hold min} {
    set slacks [lmap path [find_timing_paths {*}$from -path_delay $delay] {get_property $path slack}]
    if {[llength $slacks] == 0} {
      fail "no $kind path through $port"
    }
    puts [format "arc %s %s %.1f" $port $kind [tcl::mathfunc::min {*}$slacks]]
  }
}
