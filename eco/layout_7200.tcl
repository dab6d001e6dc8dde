source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# Release 1.3 on the routed database of release 1.2, the 900 MHz grade,
# metal only: the ID register reads version 2 and CONTROL (index 3) holds
# FREEZE, which stops the five event counters. Every gate of the change
# is a spare cell that release 1.2 placed; no cell is added, removed,
# resized or moved, and the fill stays.
#
#   FREEZE     spare scan flop on an ungated uclk leaf, D from spare gates:
#              wr3 = is_write & index == 3
#              D   = ~urst & (wr3 ? wdata[0] : FREEZE)
#   read-back  data bit 0 |= CfgRd & index == 3 & FREEZE
#   ID         data bit 8 &= index != 0, data bit 9 |= CfgRd & index == 0
#   counters   every net that carries only events into a counter is held
#              at its idle value while FREEZE is 1
#
# scripts/eco_find.py finds each net by its function in the start netlist;
# this stage checks each one in the database before it uses it.

set python   $::env(ECO_PYTHON)
set repo_dir [file normalize [file join [file dirname [info script]] ..]]

# START DATABASE
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_parasitics_model
set_derates
set_cell_limits
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# RELEASE 1.2'S BASE
# The start as make rebuilt it must be the released one: its instances as
# read here, and the base layers of the GDS written from it.
write_def [file join $results_dir 9_eco_start.def]
if {[catch {exec $python [file join $repo_dir scripts base_fingerprint.py] \
      --def [file join $results_dir 9_eco_start.def] --gds $::env(ECO_START_GDS) \
      --check $::env(ECO_BASE)} result]} {
  puts $result
  stage_fail "the start is not release 1.2's base (eco/base_7200.fingerprint)"
}
puts $result

foreach corner $corners {
  read_spef -corner $corner [file join [file dirname $::env(ECO_START)] 7_route.spef]
}
set start [report_slack_summary [file join $results_dir 9_eco_start_timing.rpt]]

# NETS OF THE CHANGE
write_verilog [file join $results_dir 9_eco_start.v]
if {[catch {exec $python [file join $repo_dir scripts eco_find.py] [file join $results_dir 9_eco_start.v] \
      --liberty-dir [file join $platform_dir lib NLDM] --out [file join $results_dir 9_eco_roles.tcl]} result]} {
  puts $result
  stage_fail "the nets of the change were not found"
}
puts $result
source [file join $results_dir 9_eco_roles.tcl]

# The database escapes a bus bit's brackets; the netlist does not.
array set inst_by_name {}
foreach inst [$block getInsts] {
  set inst_by_name([string map {\\ {}} [$inst getName]]) $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    stage_fail "no net $name in the database"
  }
  return $net
}

proc role_nets {role} {
  set nets {}
  foreach name [dict get $::eco_roles $role] {
    lappend nets [find_net $name]
  }
  if {[llength $nets] == 0} {
    stage_fail "no net for $role"
  }
  return $nets
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# where a net's cells are, its driver and loads
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  return $points
}

# of several nets that compute the same, the one whose driver is nearest
proc nearest_net {nets point} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set d [distance [center [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best_distance $d
        set best $net
      }
    }
  }
  if {$best eq ""} {
    stage_fail "no driver among [llength $nets] nets"
  }
  return $best
}

# SPARE CELLS
# Groups placed by the grade's flow, named spare_<column>_<row>, each with a
# tie-low cell that holds every input of the others.
array set spare_free {}
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+_\d+)_(g\d+|f\d+)$} $name - group]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend spare_flops $inst
  } else {
    regexp {^([A-Z0-9]+x\d+)} $master - kind
    lappend spare_free($kind) $inst
  }
}
puts "ECO: [llength $spare_flops] spare flops, free gates:\
  [join [lmap kind [lsort [array names spare_free]] {format "%s %d" $kind [llength $spare_free($kind)]}] {, }]"

set used {}
proc take_spare {kind point role} {
  global spare_free used
  if {![info exists spare_free($kind)] || [llength $spare_free($kind)] == 0} {
    stage_fail "no free spare $kind for $role"
  }
  set best ""
  set best_distance 1e18
  foreach inst $spare_free($kind) {
    set d [distance [center $inst] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $inst
    }
  }
  set spare_free($kind) [lsearch -all -inline -not -exact $spare_free($kind) $best]
  lappend used [list $best $role]
  return $best
}

# Pins of every signal net before the edit, to find the nets to reroute.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set before([$net getName]) [net_pins $net]
}
set start_count [llength [$block getInsts]]

# NETLIST EDIT
global_route -start_incremental

set new_nets 0
proc add_net {role} {
  set net [odb::dbNet_create [ord::get_db_block] eco13_$role]
  if {$net eq "NULL"} {
    stage_fail "cannot make net eco13_$role"
  }
  incr ::new_nets
  return $net
}

# A spare cell leaves its tie net: the tie and the cell lose their
# do-not-touch for the edit, and the tie keeps it for the cells left.
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
  }
  $iterm connect $net
}

proc gate {kind point role inputs} {
  set inst [take_spare $kind $point $role]
  $inst setDoNotTouch 0
  set out [add_net $role]
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  hook $inst Y $out
  return [list $inst $out]
}

# moves loads, given as cell/pin, from one net to another
proc move_loads {from to loads} {
  foreach load $loads {
    regexp {^(.*)/([^/]+)$} $load - cell pin
    if {![info exists ::inst_by_name($cell)]} {
      stage_fail "no cell $cell"
    }
    set iterm [$::inst_by_name($cell) findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $from} {
      stage_fail "$load is not on [$from getName]"
    }
    $iterm disconnect
    $iterm connect $to
  }
}

proc all_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# The place the change serves: the counters' gated loads and the read-data bits
set cut_points {}
foreach cut [dict get $eco_roles cuts] {
  foreach load [lindex $cut 3] {
    regexp {^(.*)/[^/]+$} $load - cell
    lappend cut_points [center $inst_by_name($cell)]
  }
}
foreach bit {0 8 9} {
  lappend cut_points {*}[net_points [lindex [role_nets rd$bit] 0]]
}
set hub [mean_point $cut_points]
puts [format "ECO: the change centres on (%.1f, %.1f) um" \
  [expr {double([lindex $hub 0]) / $dbu}] [expr {double([lindex $hub 1]) / $dbu}]]

# FREEZE REGISTER
# The spare flop nearest the change, on a uclk leaf with no clock gate
# between it and the root.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] 0]
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [list [$net getName] 1]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return [list [$net getName] 1]
    }
    set net [$input getNet]
  }
}
set flop ""
set best_distance 1e18
foreach inst $spare_flops {
  lassign [clock_root $inst] root gated
  if {$gated || $root ne "uclk"} continue
  set d [distance [center $inst] $hub]
  if {$d < $best_distance} {
    set best_distance $d
    set flop $inst
  }
}
if {$flop eq ""} {
  stage_fail "no spare flop on an ungated uclk branch"
}
lappend used [list $flop freeze]
$flop setDoNotTouch 0
set freeze_n [[$flop findITerm QN] getNet]
set at_flop [center $flop]
puts "ECO: FREEZE in [$flop getName], its QN on [$freeze_n getName] (scan chain kept)"

# FREEZE's true value gets its inverter last, so that the timed gates of
# the counters take the nearest spare cells first.
set freeze [add_net freeze]


# COUNTER EVENTS
# Each net is held at the value that idles the counters while FREEZE is 1,
# at the loads given: a register-side input of the gate behind an event
# net, or the event net at its counter loads. Where the net has an
# inverted copy, one gate takes that instead of two.
set number 0
foreach cut [dict get $eco_roles cuts] {
  lassign $cut name idle inverted loads
  set net [find_net $name]
  # an input held at a gate, or a cut net held at its counter loads
  set points {}
  foreach load $loads {
    regexp {^(.*)/[^/]+$} $load - cell
    lappend points [center $inst_by_name($cell)]
  }
  set point [mean_point $points]
  incr number
  if {$inverted ne "" && $idle == 0} {
    lassign [gate NOR2x1 $point event${number} [list A [find_net $inverted] B $freeze]] - held
  } elseif {$inverted ne "" && $idle == 1} {
    lassign [gate NAND2x1 $point event${number} [list A [find_net $inverted] B $freeze_n]] - held
  } elseif {$idle == 0} {
    lassign [gate NAND2x1 $point event${number}_n [list A $net B $freeze_n]] first held_n
    lassign [gate INVx1 [center $first] event${number} [list A $held_n]] - held
  } else {
    lassign [gate NOR2x1 $point event${number}_n [list A $net B $freeze]] first held_n
    lassign [gate INVx1 [center $first] event${number} [list A $held_n]] - held
  }
  move_loads $net $held $loads
  puts "ECO: $name held at $idle while frozen, for [join $loads {, }]"
}

# FREEZE'S NEXT STATE
# wr3 = is_write & index == 3, with index == 3 = a0 & low_three & hi_zero
set low_three [lindex [role_nets low_three] 0]
set a0        [nearest_net [role_nets a0] $at_flop]
set hi_zero   [lindex [role_nets hi_zero] 0]
set is_write  [nearest_net [role_nets is_write] $at_flop]
set wdata0    [nearest_net [role_nets wdata0] $at_flop]
set urst      [nearest_net [role_nets urst] $at_flop]
lassign [gate NAND2x1 $at_flop not_index3_low [list A $a0 B $low_three]] - not_index3_low
lassign [gate NAND2x1 $at_flop not_write_high [list A $hi_zero B $is_write]] - not_write_high
lassign [gate NOR2x1  $at_flop write3 [list A $not_index3_low B $not_write_high]] - write3
lassign [gate NOR2x1  $at_flop keep_freeze [list A $write3 B $freeze_n]] - keep_freeze
lassign [gate AOI21x1 $at_flop freeze_next_n [list A1 $write3 A2 $wdata0 B $keep_freeze]] - freeze_next_n
lassign [gate NOR2x1  $at_flop freeze_next [list A $freeze_next_n B $urst]] - freeze_next
hook $flop D $freeze_next
# READ-BACK AND ID
# The slots load the read-data nets on every request, and the nets are 0
# on all but a CfgRd: a term that clears a bit may take the index alone,
# one that sets a bit takes the read opcode too.
set idx0_n [lindex [role_nets idx0_n] 0]
# the loads of each read-data bit, taken before any gate joins the net
foreach bit {0 8 9} {
  set read_loads($bit) [all_loads [lindex [role_nets rd$bit] 0]]
}
proc replace_read_bit {bit gate_net} {
  set old [lindex [role_nets rd$bit] 0]
  move_loads $old $gate_net $::read_loads($bit)
}
set read_op_n [lindex [role_nets read_op_n] 0]
set rd0 [lindex [role_nets rd0] 0]
set rd0_point [mean_point [net_points $rd0]]
if {[llength [dict get $eco_roles rd0_n]] == 1} {
  set rd0_n [lindex [role_nets rd0_n] 0]
} else {
  lassign [gate INVx1 $rd0_point read0_n [list A $rd0]] - rd0_n
}
# bit 0 |= (index == 3 & FREEZE) & read opcode
lassign [gate NAND2x1 $rd0_point not_high_freeze [list A $hi_zero B $freeze]] - not_high_freeze
lassign [gate NOR2x1  $rd0_point index3_freeze [list A $not_index3_low B $not_high_freeze]] - index3_freeze
lassign [gate INVx1   $rd0_point not_index3_freeze [list A $index3_freeze]] - not_index3_freeze
lassign [gate OAI21x1 $rd0_point read0 [list A1 $not_index3_freeze A2 $read_op_n B $rd0_n]] - read0
replace_read_bit 0 $read0

foreach bit {8 9} {
  set rd [lindex [role_nets rd$bit] 0]
  set point [mean_point [net_points $rd]]
  set sets [dict get $eco_roles rd${bit}_sets]
  if {$sets eq "1"} {
    # bit |= index == 0 & read opcode
    if {[llength [dict get $eco_roles rd${bit}_n]] == 1} {
      set rd_n [lindex [role_nets rd${bit}_n] 0]
    } else {
      lassign [gate INVx1 $point read${bit}_inv [list A $rd]] - rd_n
    }
    lassign [gate OAI21x1 $point read$bit [list A1 $idx0_n A2 $read_op_n B $rd_n]] - read
  } elseif {$sets eq "0"} {
    # bit &= index != 0 (the net is 0 on all but a CfgRd)
    lassign [gate NAND2x1 $point read${bit}_n [list A $rd B $idx0_n]] first read_n
    lassign [gate INVx1 [center $first] read$bit [list A $read_n]] - read
  } else {
    stage_fail "no ID change given for bit $bit"
  }
  replace_read_bit $bit $read
}

set inverter [take_spare INVx1 $at_flop freeze_true]
$inverter setDoNotTouch 0
hook $inverter A $freeze_n
hook $inverter Y $freeze

# LONG NETS OF FREEZE
# FREEZE and its inverse reach gates across the die, farther than a spare
# gate or the flop can drive with a sharp edge. Spare buffers repeat them:
# each far group of ECO gates moves onto a buffer next to it, fed from the
# driver through buffers a reach apart. The scan chain stays on the flop.
set repeat_reach [expr {45 * $dbu}]
proc repeat_net {net role} {
  global repeat_reach
  set root [center [[$net getFirstOutput] getInst]]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match spare_* [[$iterm getInst] getName]]} continue
    if {[distance [center [$iterm getInst]] $root] > $repeat_reach} {
      lappend far $iterm
    }
  }
  set step 0
  while {[llength $far] > 0} {
    set far [lsort -command [list closer_to $root] $far]
    set target [center [[lindex $far 0] getInst]]
    set here $root
    set feed $net
    while {1} {
      set gap [distance $target $here]
      if {$gap > 2 * $repeat_reach} {
        set fraction [expr {double($repeat_reach) / $gap}]
        set point [list [expr {round([lindex $here 0] + ([lindex $target 0] - [lindex $here 0]) * $fraction)}] \
                        [expr {round([lindex $here 1] + ([lindex $target 1] - [lindex $here 1]) * $fraction)}]]
      } else {
        set point $target
      }
      incr step
      set buffer [take_spare BUFx2 $point ${role}_repeat$step]
      $buffer setDoNotTouch 0
      set out [add_net ${role}_repeat$step]
      hook $buffer A $feed
      hook $buffer Y $out
      set here [center $buffer]
      set feed $out
      if {$point eq $target} break
    }
    set rest {}
    foreach iterm $far {
      if {[distance [center [$iterm getInst]] $here] <= $repeat_reach} {
        $iterm disconnect
        $iterm connect $feed
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
  }
  puts "ECO: $step repeaters carry $role"
}
proc closer_to {point a b} {
  return [expr {[distance [center [$a getInst]] $point] - [distance [center [$b getInst]] $point]}]
}
repeat_net $freeze freeze_true
repeat_net $freeze_n freeze_n

# The edit uses no new cell.
if {[llength [$block getInsts]] != $start_count} {
  stage_fail "the cell count changed from $start_count to [llength [$block getInsts]]"
}
foreach item $used {
  lassign $item inst role
  if {[$inst getPlacementStatus] ni {PLACED FIXED}} {
    stage_fail "[$inst getName] is not placed"
  }
}

# WIRES OF TOUCHED NETS
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
puts "ECO: nets with new or changed pins: [llength $changed]"
global_route -end_incremental

# DETAILED ROUTE
set_thread_count $route_threads
set drc_report [file join $results_dir 9_eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iter -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"
global_connect
check_supplies

# OUTPUTS
save_stage 9_eco
write_def [file join $results_dir final.def]
write_verilog [file join $results_dir final.v]

# spare cells used, for the records
set channel [open [file join $results_dir 9_eco_spares.csv] w]
puts $channel "cell,master,x_um,y_um,role,nets"
foreach item $used {
  lassign $item inst role
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $channel [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $role [join $nets " "]]
}
close $channel

# TIMING AFTER THE ECO, layout mode; both sign-off modes follow in
# sessions of their own (eco/timing_7200.tcl)
load_extracted_parasitics [file join $results_dir 9_eco.spef]
set end [report_slack_summary [file join $results_dir 9_eco_timing.rpt]]
set report [file join $results_dir 9_eco_summary.rpt]
set channel [open $report w]
puts $channel [format "setup %.1f ps before, %.1f ps after" [dict get $start setup] [dict get $end setup]]
puts $channel [format "hold %.1f ps before, %.1f ps after" [dict get $start hold] [dict get $end hold]]
puts $channel "spare cells used: [llength $used] of [expr {[llength $used] + [llength [concat {*}[lmap k [array names spare_free] {set spare_free($k)}]]] + [llength $spare_flops] - 1}]"
puts $channel "cells: $start_count before, [llength [$block getInsts]] after"
puts $channel "new nets: $new_nets"
puts $channel "nets with new or changed pins: [llength $changed]"
puts $channel "router violations: $violations"
set flop_d [get_pins -quiet [$flop getName]/D]
if {[llength $flop_d] != 1} {
  stage_fail "no timing pin for [$flop getName]/D"
}
puts $channel [format "%s/D (FREEZE): setup %.1f ps, hold %.1f ps" [$flop getName] \
  [get_property $flop_d slack_max] [get_property $flop_d slack_min]]
close $channel
set channel [open [file join $results_dir 9_eco_nets.txt] w]
puts $channel [join [lsort $changed] \n]
close $channel
if {$violations > 0} {
  stage_fail "the ECO leaves $violations router violations, see $drc_report"
}
if {[dict get $end setup] < 0 || [dict get $end hold] < 0} {
  stage_fail "the ECO leaves negative slack, see [file join $results_dir 9_eco_timing.rpt]"
}
