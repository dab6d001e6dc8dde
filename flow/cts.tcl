source [file join [file dirname [info script]] setup.tcl]

load_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK NETWORK
# Walks down from a net through buffers, inverters and clock gates. Each
# entry is a net, its inversion parity and whether a gate lies above it.
proc clock_network {root} {
  set found {}
  set queue [list [list $root 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity gated
    lappend found $entry
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set flip 0
      set through_gate 0
      if {[regexp {^(BUF|HB)} $master]} {
        set output Y
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set output Y
        set flip 1
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
        set through_gate 1
      } else {
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$parity ^ $flip}] [expr {$gated || $through_gate}]]
      }
    }
  }
  return $found
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the macros on a tree of their own, clocked far
# ahead of the registers. Their pins are taken off now and hung on the
# register tree afterwards, so that they share its latency. Where the RTL
# gates a port's clock (release 2.0), the gate is taken off instead: its
# output keeps the pins of one port of one macro pair, and the gate hangs
# where the pair's feed leaves the tree.
set macro_groups {}
set clock_gates_seen [dict create]
set ungated_pins 0
foreach inst [macro_insts] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "uclk"} {
      $iterm disconnect
      incr ungated_pins
      continue
    }
    set gate [expr {$net eq "NULL" ? "NULL" : [net_driver_inst $net]}]
    if {$gate ne "NULL" && [dict exists $clock_gates_seen [$gate getName]]} continue
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]
        || [[[$gate findITerm CLK] getNet] getName] ne "uclk"} {
      stage_fail "[$inst getName]/$pin is neither on uclk nor behind a clock gate on uclk"
    }
    dict set clock_gates_seen [$gate getName] 1
    set pins {}
    foreach load [net_loads $net] {
      if {[[$load getInst] getMaster] ne [$inst getMaster] || [[$load getMTerm] getName] ne $pin} {
        stage_fail "clock gate [$gate getName] drives [[$load getInst] getName]/[[$load getMTerm] getName], not only macro $pin pins"
      }
      lappend pins $load
    }
    # One port of two macros: at most two pins, no further apart than the
    # floorplan places a gate's macros (across a pair's channel, or in two
    # neighbouring pairs where the floorplan pairs the banks of a slice).
    if {[llength $pins] > 2} {
      stage_fail "clock gate [$gate getName] drives [llength $pins] macro pins, more than one pair's port"
    }
    if {[llength $pins] == 2} {
      set apart [expr {abs([[[lindex $pins 0] getBBox] xMin] - [[[lindex $pins 1] getBBox] xMin]) / double($dbu)}]
      if {$apart > $macro_gate_span} {
        stage_fail "clock gate [$gate getName] drives pins $apart um apart, more than $macro_gate_span um"
      }
    }
    [$gate findITerm CLK] disconnect
    lappend macro_groups [list $gate $pins]
  }
}
# Two ports a pair: as many gates as macros, and no pin left ungated.
if {[llength $macro_groups] > 0 && ([llength $macro_groups] != [llength [macro_insts]] || $ungated_pins > 0)} {
  stage_fail "found [llength $macro_groups] macro clock gates and $ungated_pins ungated pins, expected one gate for each port of each pair"
}

# TREES
# The trunks carry no wider routing rule: on this stack the router writes
# every wire of a wide rule at the layer's least width and without the
# rule's spacing, so a rule gave the estimates a width that the routed
# layout did not have (runs/r09_closure_margins.rst).
set clock_tree_args [list -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none]
source_hook clock_tree
clock_tree_synthesis {*}$clock_tree_args

# MACRO CLOCK PINS ON THE REGISTER TREE
# A macro's two clock pins load 50 fF, more than a leaf of registers, so
# each macro gets a buffer of its own beside its pins. The buffer hangs on
# the net that feeds the nearest register leaf, level with that leaf's
# buffer. Only ungated leaves of even parity that clock registers qualify.
set leaf_buffers {}
foreach entry [clock_network [$block findNet uclk]] {
  lassign $entry net parity gated
  if {$parity || $gated} continue
  set driver [net_driver_inst $net]
  if {$driver eq "NULL" || ![is_tree_cell $driver]} continue
  foreach iterm [net_loads $net] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers $driver
      break
    }
  }
}
if {[llength $leaf_buffers] == 0} {
  stage_fail "uclk has no register leaf to carry the macro clocks"
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set buffer_width [$buffer_master getWidth]
set halo [expr {round($macro_halo * $dbu)}]
set ungated_macros [expr {[llength $macro_groups] > 0 ? {} : [macro_insts]}]
set index 0
foreach inst $ungated_macros {
  set pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  # Lifted by the macro's setting: each level moves the feed one tree cell
  # up, so the macro's clock arrives that much earlier than the leaf's.
  set lift 0
  foreach {pattern levels} $macro_clock_lift {
    if {[string match $pattern [$inst getName]]} {
      set lift $levels
      break
    }
  }
  for {set level 0} {$level < $lift} {incr level} {
    set up [net_driver_inst $feed]
    if {$up eq "NULL" || ![is_tree_cell $up]} break
    set feed [[$up findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Just outside the halo on the pin side, left to legalization
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - $buffer_width}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocks from %s beside %s, fed from %s, %d of %d levels above %s, %.1f um away" \
          [$buffer getName] [$net getName] [$inst getName] [$feed getName] $level $lift \
          [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  incr index
}

# GATED MACRO CLOCKS
# Each gate hangs on the feed that the lift gives for the nearest register
# leaf to its pins, in the channel between the pair, and a buffer beside
# the pins drives them: a gate alone cannot drive two macro clock pins
# within the slew bar.
proc lifted_feed {leaf_buffers x y name} {
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set lift 0
  foreach {pattern levels} $::macro_clock_lift {
    if {[string match $pattern $name]} {
      set lift $levels
      break
    }
  }
  for {set level 0} {$level < $lift} {incr level} {
    set up [net_driver_inst $feed]
    if {$up eq "NULL" || ![is_tree_cell $up]} break
    set feed [[$up findITerm A] getNet]
  }
  return [list $feed $level $lift $nearest $nearest_distance]
}

foreach group $macro_groups {
  lassign $group gate pins
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]
  set first [[lindex $pins 0] getInst]
  lassign [lifted_feed $leaf_buffers $pin_x $pin_y [$first getName]] feed level lift nearest nearest_distance

  [$gate findITerm CLK] connect $feed
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }

  # The buffer beside the pins, the gate a row further from the macros'
  # bottom edge, both in the channel; legalization settles them.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $buffer setLocation [expr {$pin_x - $buffer_width / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] [expr {$pin_y + $row_height}]
  $gate setPlacementStatus PLACED
  puts [format "%s clocks from %s behind gate %s, the gate fed from %s, %d of %d levels above %s, %.1f um away" \
          [$buffer getName] [$net getName] [$gate getName] [$feed getName] $level $lift \
          [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# PORT-INPUT REGISTERS ON EARLIER LEAVES
# An input's budget has a minimum of 0 at the mean clock arrival, so a
# register that takes a port through buffers alone meets hold only if its
# clock comes early. The plan puts these registers on the first levels of
# the tree. The highest tree cell or clock gate that clocks only such
# registers is hung higher by the tree cells that port_input_lift gives for
# those registers' names, so that its whole
# subtree arrives that much earlier. Lifting each leaf alone would only
# load the net above with all of them and gain nothing.
proc port_source {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver_inst $net]
    if {$driver eq "NULL" || ![is_tree_cell $driver]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# Registers below each tree cell, all and those on input ports.
proc count_below {inst} {
  set all 0
  set port 0
  set net [[clock_output $inst] getNet]
  if {$net ne "NULL"} {
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr all
        incr port [dict exists $::port_registers [$load getName]]
      } elseif {[is_tree_cell $load] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lassign [count_below $load] load_all load_port
        incr all $load_all
        incr port $load_port
      } else {
        incr all
      }
    }
  }
  dict set ::clock_counts [$inst getName] [list $all $port]
  return [list $all $port]
}

set port_registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set port [port_source [$inst findITerm D]]
  if {$port ne "" && [regsub {\[.*} $port {}] ni $port_input_skip} {
    dict set port_registers [$inst getName] 1
  }
}

set clock_counts [dict create]
set lift_points {}
foreach root {uclk rclk} {
  set queue {}
  foreach iterm [net_loads [$block findNet $root]] {
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      count_below $inst
      lappend queue $inst
    }
  }
  # Top down: the first cell whose registers are all port-input registers.
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    lassign [dict get $clock_counts [$inst getName]] all port
    if {$all > 0 && $port == $all} {
      lappend lift_points $inst
      continue
    }
    if {$port == 0} continue
    foreach iterm [net_loads [[clock_output $inst] getNet]] {
      set load [$iterm getInst]
      if {[dict exists $clock_counts [$load getName]]} {
        lappend queue $load
      }
    }
  }
}

set lifted_registers 0
set lifted_points 0
# The levels come from the first pattern of port_input_lift that matches
# every register below the cell.
proc registers_below {inst} {
  set found {}
  foreach iterm [net_loads [[clock_output $inst] getNet]] {
    set load [$iterm getInst]
    if {[dict exists $::port_registers [$load getName]]} {
      lappend found [$load getName]
    } elseif {[dict exists $::clock_counts [$load getName]]} {
      lappend found {*}[registers_below $load]
    }
  }
  return $found
}

foreach inst $lift_points {
  set feed [[clock_input $inst] getNet]
  set from [$feed getName]
  set names [registers_below $inst]
  set lift 0
  foreach {pattern levels} $port_input_lift {
    if {[llength [lsearch -all -not -glob $names $pattern]] == 0} {
      set lift $levels
      break
    }
  }
  for {set level 0} {$level < $lift} {incr level} {
    set up [net_driver_inst $feed]
    if {$up eq "NULL" || ![is_tree_cell $up]} break
    set feed [[$up findITerm A] getNet]
  }
  set count [lindex [dict get $clock_counts [$inst getName]] 0]
  if {$level > 0} {
    [clock_input $inst] disconnect
    [clock_input $inst] connect $feed
    incr lifted_registers $count
    incr lifted_points
  }
  puts [format "port-input registers: %4d under %s (%s), from %s to %s, %d of %d levels" \
          $count [$inst getName] [lindex $names 0] $from [$feed getName] $level $lift]
}
puts "port-input registers: [dict size $port_registers] in all, $lifted_registers under $lifted_points lifted cells"

# SCAN CHAINS BY CLOCK LEAF
source [file join $flow_dir scan_restitch.tcl]

# PROPAGATED CLOCKS AND PORT REFERENCES
set ::clock_tree_built 1
read_constraints
check_constraints
estimate_parasitics -placement

# REPAIR AFTER THE TREE
# The new shift hops can add an SI pin to an output net that was at the
# fanout bound, so the bound is set again for this repair.
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# BUFFER TREES OF SCAN ENABLE AND RESETS, AND THE FANOUT BOUND
set clock_nets {}
foreach root {uclk rclk} {
  foreach entry [clock_network [$block findNet $root]] {
    dict set clock_nets [[lindex $entry 0] getName] 1
  }
}
set widest ""
set widest_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
  set fanout [llength [net_loads $net]]
  if {$fanout > $widest_fanout} {
    set widest $net
    set widest_fanout $fanout
  }
}
foreach name {scan_en urst_n rrst_n} {
  puts "$name drives [llength [net_loads [$block findNet $name]]] pins directly"
}
puts "widest signal net: [$widest getName], $widest_fanout loads"
if {$widest_fanout > $max_fanout} {
  stage_fail "[$widest getName] drives $widest_fanout pins, over the fanout bound of $max_fanout"
}

set tree_setup_repair_args {}
source_hook tree_setup_repair
repair_timing -setup -setup_margin $setup_margin {*}$tree_setup_repair_args
set vt_stage cts
source [file join $flow_dir vt_plan.tcl]
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_supplies
if {[catch {check_placement -verbose} result]} {
  stage_fail "placement is not legal: $result"
}

# REPORTS
estimate_parasitics -placement
set report [file join $results_dir 6_cts_timing.rpt]
report_slack_summary $report
sta::redirect_string_begin
foreach corner $corners {
  puts "corner $corner"
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_latency -corner $corner
}
set clock_text [sta::redirect_string_end]
puts $clock_text
set channel [open [file join $results_dir 6_cts_clocks.rpt] w]
puts $channel $clock_text
close $channel
report_design_area

save_stage 6_cts
write_verilog [file join $results_dir 6_cts.v]
