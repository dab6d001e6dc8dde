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
# register tree afterwards, so that they share its latency.
foreach inst [macro_insts] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "uclk"} {
      stage_fail "[$inst getName]/$pin is not on uclk"
    }
    $iterm disconnect
  }
}

# TREES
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
set index 0
foreach inst [macro_insts] {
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
  puts [format "%s clocks from %s beside %s, fed as %s from %.1f um" [$buffer getName] [$net getName] \
          [$inst getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# TRUNK ROUTING RULE
# Nets of the tree that drive only other tree cells are the trunks, and get
# double width and spacing. The leaf nets at the registers keep the default.
create_ndr -name $trunk_rule -width *2 -spacing *2
set trunks 0
foreach root {uclk rclk} {
  foreach entry [clock_network [$block findNet $root]] {
    set net [lindex $entry 0]
    set loads [net_loads $net]
    if {[llength $loads] == 0} continue
    set only_tree 1
    foreach iterm $loads {
      if {![is_tree_cell [$iterm getInst]]} {
        set only_tree 0
        break
      }
    }
    if {$only_tree} {
      assign_ndr -ndr $trunk_rule -net [$net getName]
      incr trunks
    }
  }
}
puts "trunk nets with $trunk_rule: $trunks"

# PROPAGATED CLOCKS AND PORT REFERENCES
set ::clock_tree_built 1
read_constraints
check_constraints
estimate_parasitics -placement

# BUFFER TREES OF SCAN ENABLE AND RESETS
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

# REPAIR AFTER THE TREE
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
