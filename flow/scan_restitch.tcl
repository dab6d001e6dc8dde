# SCAN CHAINS BY CLOCK LEAF
# Sourced by the tree stage once the trees are built. The chains were
# stitched by location before the tree existed, so a chain crossed from one
# leaf to another at about three of every five hops, and each crossing
# carries the skew and the derated part of the two leaves' paths that they
# do not share. The shift hop then needed a hold buffer at about a third of
# the crossings (run 08: 2,938 buffers on scan SI pins).
#
# Each chain keeps its flops, its ports and its length. Its flops are
# grouped by the clock net that reaches their CLK pins, the groups follow
# each other in the order of their mean place in the old chain, and inside
# a group the old order stands. A chain then leaves each leaf once.
# Buffers and inverters that served only the old shift hops are removed,
# and the repair that follows sizes the new hops.

set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

proc restitch_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# From a scan flop's SI, the flop (or port) that shifts into it.
proc restitch_source {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [restitch_driver $net]
    if {[lindex $driver 0] ne "inst"} {
      return $driver
    }
    set inst [lindex $driver 1]
    if {![restitch_is_repeater $inst]} {
      return $driver
    }
    set iterm [$inst findITerm A]
  }
  return {}
}

# From the scan_out port back to the last flop, and the pin that joins
# the port's own branch to the rest: the input of the first repeater, seen
# from the port, whose net has other loads too. Moving that pin moves the
# port's branch alone; a repeater that also drives a function stays.
proc restitch_tail {bterm} {
  set net [$bterm getNet]
  set toward_port ""
  set joint ""
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return {}
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$joint eq "" && $toward_port ne "" && $loads > 1} {
      set joint $toward_port
    }
    set driver [restitch_driver $net]
    if {[lindex $driver 0] ne "inst"} {
      return {}
    }
    set inst [lindex $driver 1]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {$joint eq ""} {
        set joint $toward_port
      }
      return [list $inst $joint]
    }
    if {![restitch_is_repeater $inst]} {
      return {}
    }
    set toward_port [$inst findITerm A]
    set net [$toward_port getNet]
  }
  return {}
}

# A synchronizer's first stage, whose D comes straight from a reset port or
# from a flop of the other clock, ends no chain (as at the first stitch).
proc restitch_clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [restitch_driver $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {[lindex $driver 0] ne "inst"} {
      return ""
    }
    set cell [lindex $driver 1]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[restitch_is_repeater $cell]} {
      set iterm [$cell findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc restitch_first_stage {inst} {
  set source [restitch_source [$inst findITerm D]]
  if {[lindex $source 0] eq "port"} {
    return [expr {[lindex $source 1] in {urst_n rrst_n}}]
  }
  if {[lindex $source 0] eq "inst" && [string match SDF* [[[lindex $source 1] getMaster] getName]]} {
    return [expr {[restitch_clock_port [lindex $source 1]] ne [restitch_clock_port $inst]}]
  }
  return 0
}

proc restitch_qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# CHAINS AS THEY STAND
set restitch_chains {}
set index 0
while {[set scan_out [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {
  set tail [restitch_tail $scan_out]
  if {$tail eq ""} {
    stage_fail "scan restitch: scan_out\[$index\] leads back to no scan flop"
  }
  lassign $tail last tail_pin
  set chain [list $last]
  set head_net ""
  while {1} {
    set source [restitch_source [[lindex $chain 0] findITerm SI]]
    if {[lindex $source 0] eq "port"} {
      if {[lindex $source 1] ne "scan_in\[$index\]"} {
        stage_fail "scan restitch: chain $index starts at [lindex $source 1]"
      }
      set head_net [[[lindex $chain 0] findITerm SI] getNet]
      break
    }
    if {[lindex $source 0] ne "inst" || ![string match SDF* [[[lindex $source 1] getMaster] getName]]} {
      stage_fail "scan restitch: chain $index is broken before [[lindex $chain 0] getName]"
    }
    if {[llength $chain] > 100000} {
      stage_fail "scan restitch: chain $index loops"
    }
    set chain [linsert $chain 0 [lindex $source 1]]
  }
  lappend restitch_chains [list $index $chain $head_net $tail_pin]
  incr index
}
if {$index == 0} {
  stage_fail "scan restitch: no scan_out port"
}

# NEW ORDER
proc restitch_order {chain} {
  set groups [dict create]
  set position 0
  foreach inst $chain {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  return [list $order [dict size $groups]]
}

proc restitch_crossings {chain} {
  set count 0
  set previous ""
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# RESTITCH
set old_si_nets [dict create]
set crossings_before 0
set crossings_after 0
set flops 0
foreach entry $restitch_chains {
  lassign $entry index chain head_net tail_pin
  lassign [restitch_order $chain] order leaves
  set last [lindex $order end]
  if {[restitch_first_stage $last]} {
    for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
      if {![restitch_first_stage [lindex $order $k]]} break
    }
    if {$k < 0} {
      stage_fail "scan restitch: chain $index holds only synchronizer first stages"
    }
    set moved [lindex $order $k]
    set order [concat [lreplace $order $k $k] [list $moved]]
  }
  incr crossings_before [restitch_crossings $chain]
  incr crossings_after [restitch_crossings $order]
  incr flops [llength $order]

  foreach inst $order {
    set si [$inst findITerm SI]
    dict set old_si_nets [[$si getNet] getName] 1
    $si disconnect
  }
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [restitch_qn_net $inst]
  }
  # The pin that led to scan_out moves to the new last flop's output.
  if {$tail_pin eq ""} {
    stage_fail "scan restitch: scan_out\[$index\] hangs straight on a flop, with no port buffer"
  }
  if {[$tail_pin getNet] ne $net} {
    dict set old_si_nets [[$tail_pin getNet] getName] 1
    $tail_pin disconnect
    $tail_pin connect $net
  }
  puts [format "scan chain %2d: %4d flops, %3d leaves, leaf crossings %4d before, %4d after" \
          $index [llength $order] $leaves [restitch_crossings $chain] [restitch_crossings $order]]
}

# Repeaters left with no load served only the old hops.
set removed 0
set queue [dict keys $old_si_nets]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [restitch_driver $net]
  if {[lindex $driver 0] eq "inst" && [restitch_is_repeater [lindex $driver 1]]} {
    set inst [lindex $driver 1]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend queue [$upstream getName]
    }
  } elseif {[lindex $driver 0] eq "inst" && [string match *_scan_qn [$net getName]]} {
    [[lindex $driver 1] findITerm QN] disconnect
    odb::dbNet_destroy $net
  }
}
puts "scan restitch: $flops flops on [llength $restitch_chains] chains, leaf crossings $crossings_before before and $crossings_after after, $removed repeaters removed"
