source [file join [file dirname [info script]] setup.tcl]

# ONE MODE AND ONE CORNER A SESSION
# With several corners loaded the timing model takes the slow clock-to-output
# at every corner, so each view is written in a session of its own. The mode
# is one that the chip times: func (scan_en at 0) or shift (scan_en at 1),
# not the layout's own, which leaves scan_en free.
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
if {$view_mode ni {func shift}} {
  stage_fail "views: mode $view_mode is neither func nor shift"
}
set views_dir [file normalize $::env(VIEWS_DIR)]
file mkdir $views_dir
set ::corners [list $view_corner]
set ::SIGNOFF_MODE $view_mode
# The chip drives the ports itself, so the views carry no driving cell.
set ::views_without_drivers 1
set ::clock_tree_built 1

read_libraries
read_db [file join $results_dir $::env(VIEW_STAGE).odb]
read_constraints
set_derates

# PARASITICS
# The functional session of each corner extracts and writes the corner's
# SPEF; the shift session of that corner reads it back.
set spef [file join $views_dir ${design}_$view_corner.spef]
if {$view_mode eq "func"} {
  load_extracted_parasitics $spef
} else {
  if {![file exists $spef]} {
    stage_fail "views: $spef is missing; the func session of $view_corner writes it first"
  }
  read_spef -corner $view_corner $spef
}

# TIMING VIEW
# The writer puts the session's derates into the setup and hold arcs only.
# The clock-to-output arcs and clock-tree paths stay nominal, and the chip
# must derate them as cell delays, without -cell_check on this cell.
set view_file [file join $views_dir ${design}_${view_mode}_$view_corner.lib]
write_timing_model -corner $view_corner -library_name ${design}_${view_mode}_$view_corner $view_file

# ARCS BETWEEN OUTPUTS OF A CELL
# The writer leaves every path that takes an arc from one output of a cell
# to another (CON to SN in FAx1) out of the setup arcs, though it keeps it
# in the hold arcs, and the block and the chip's flat timing take it. Such
# arcs are cut for a moment, and each input's setup tables are raised, rise
# and fall apart, by the slack that its worst path gains.
set joined_arcs [dict create]
foreach cell [get_lib_cells */*] {
  set outputs {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs [get_name $pin]
    }
  }
  foreach arc [get_timing_edges -of_objects $cell] {
    regexp {^\S+ (\S+) -> (\S+)$} [get_property $arc full_name] -> from to
    if {$from in $outputs} {
      dict set joined_arcs [list $cell $from $to] 1
    }
  }
}

# Paths that end at an output become arcs of their own, not setup arcs.
proc input_setup_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach path [find_timing_paths -${edge}_from $port -path_delay max -sort_by_slack \
                      -group_path_count 10 -endpoint_path_count 1] {
        if {![get_property [get_property $path endpoint] is_port]} {
          dict set slacks [get_name $port] $edge [get_property $path slack]
          break
        }
      }
    }
  }
  return $slacks
}

set full_slacks [input_setup_slacks]
dict for {arc _} $joined_arcs {
  lassign $arc cell from to
  set_disable_timing -from $from -to $to $cell
}
set cut_slacks [input_setup_slacks]
dict for {arc _} $joined_arcs {
  lassign $arc cell from to
  unset_disable_timing -from $from -to $to $cell
}

set setup_raise [dict create]
dict for {port edges} $full_slacks {
  dict for {edge slack} $edges {
    set raise [expr {[dict get $cut_slacks $port $edge] - $slack}]
    if {$raise > 0.005} {
      dict set setup_raise $port $edge $raise
      puts [format "views: setup of %s (%s) raised by %.2f ps" $port $edge $raise]
    }
  }
}

if {[dict size $setup_raise] > 0} {
  set channel [open $view_file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set pin ""
  set check ""
  set edge ""
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> check]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {[regexp {^\s*\}} $line]} {
      set edge ""
    } elseif {$edge ne "" && [string match setup_* $check] && [dict exists $setup_raise $pin $edge]
              && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
      set raise [dict get $setup_raise $pin $edge]
      set values [lmap value [split $values ,] {format %.2f [expr {$value + $raise}]}]
      set line $head[join $values ,]$tail
    }
    lappend edited $line
  }
  set channel [open $view_file w]
  puts $channel [join $edited \n]
  close $channel
}

# CONSTRAINTS OF THE MODE
if {$view_corner eq $setup_corner} {
  write_sdc [file join $views_dir ${design}_$view_mode.sdc]
}

# PHYSICAL AND LOGICAL VIEWS
if {$view_mode eq "func" && $view_corner eq $setup_corner} {
  write_abstract_lef [file join $views_dir $design.lef]
  write_verilog [file join $views_dir $design.v]
}
# PORT MARGINS
# The worst setup and hold slack through each interface's inputs and
# outputs, under the mode's budgets, for the chip's flat timing.
set channel [open [file join $views_dir port_margins_${view_mode}_$view_corner.txt] w]
puts $channel "# worst slack in ps through each interface's ports, $view_mode at $view_corner, no driving cell"
foreach prefix {fab_ mc_ snp_ ring_ scan_} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${prefix}*]
    if {[llength $ports] == 0} continue
    set line [format "%-6s %-7s %4d ports" $prefix $direction [llength $ports]]
    foreach {kind delay} {setup max hold min} {
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set slacks [lmap path [find_timing_paths $option $ports -path_delay $delay] {get_property $path slack}]
      if {[llength $slacks] == 0} {
        append line [format "  %s none" $kind]
      } else {
        append line [format "  %s %7.1f" $kind [tcl::mathfunc::min {*}$slacks]]
      }
    }
    puts $channel $line
  }
}
close $channel

# CLOCK INSERTION DELAY
# Arrival of the rising edge at the register clock pins, and apart from
# them at the register files' clock pins, from the block's clock pin.
set channel [open [file join $views_dir clocks_${view_mode}_$view_corner.txt] w]
puts $channel "# clock arrival in ps from the block's clock pin, $view_mode at $view_corner"
puts $channel [format "%-6s %-10s %6s %8s %8s %8s" clock sinks count min mean max]
foreach clock [all_clocks] {
  set groups [dict create registers {} "reg. files" {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set group [expr {[lsearch -exact $macro_masters [file tail $cell]] >= 0 ? "reg. files" : "registers"}]
    dict lappend groups $group [get_property $pin arrival_max_rise]
  }
  dict for {group times} $groups {
    if {[llength $times] == 0} continue
    puts $channel [format "%-6s %-10s %6d %8.1f %8.1f %8.1f" [get_name $clock] $group [llength $times] \
                     [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                     [tcl::mathfunc::max {*}$times]]
  }
}
close $channel

puts "views: $view_mode at $view_corner written to $views_dir"
