# SCAN CHAINS BY LOCATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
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

# Walks back from a pin through buffers, inverters and clock gates to the
# first port or register.
proc trace_back {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "inst"} {
      return $driver
    }
    set inst [lindex $driver 1]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return $driver
    }
  }
  return {}
}

set domains {}
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [trace_back [$inst findITerm CLK]]
  if {[lindex $clock 0] ne "port" || [lindex $clock 1] ni {uclk rclk}} {
    stage_fail "scan flop [$inst getName] is clocked from no clock port ($clock)"
  }
  dict set domains $inst [lindex $clock 1]
  lappend registers $inst
}

# A flop whose data comes straight from a reset port or from a flop of the
# other clock is the first stage of a synchronizer, and ends no chain.
set first_stages {}
foreach inst $registers {
  set source [trace_back [$inst findITerm D]]
  if {[lindex $source 0] eq "port" && [lindex $source 1] in {urst_n rrst_n}} {
    dict set first_stages $inst 1
  } elseif {[lindex $source 0] eq "inst" && [dict exists $domains [lindex $source 1]]
            && [dict get $domains [lindex $source 1]] ne [dict get $domains $inst]} {
    dict set first_stages $inst 1
  }
}

# ORDER AND SPLIT
# Flops are ordered along a serpentine of horizontal bands, and the sequence
# is cut into chains of equal length, so each chain covers one compact area.
proc serpentine {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set band [expr {round($::scan_band_height * $::dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc split_chains {insts count} {
  set total [llength $insts]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lappend chains [lrange $insts $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

set chains {}
foreach {clock count} [list uclk $scan_chains_uclk rclk $scan_chains_rclk] {
  set members [dict keys [dict filter $domains value $clock]]
  if {[llength $members] < $count} {
    stage_fail "$clock has [llength $members] scan flops for $count chains"
  }
  foreach chain [split_chains [serpentine $members] $count] {
    set last [lindex $chain end]
    if {[dict exists $first_stages $last]} {
      set index [lsearch -exact -not [lmap inst $chain {dict exists $first_stages $inst}] 1]
      if {$index < 0} {
        stage_fail "a $clock chain holds only synchronizer first stages"
      }
      set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
    lappend chains $chain
  }
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    stage_fail "no scan ports for chain $index"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The tie cell or constant that held the output low is dropped.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set left [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $left] <= 1} {
      foreach iterm $left {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts [format "scan chain %2d: %-4s %5d flops" $index [dict get $domains [lindex $chain 0]] [llength $chain]]
  incr index
}
