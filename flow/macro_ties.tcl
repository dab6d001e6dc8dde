# TIES AT MACRO PINS
# Synthesis gives a constant one tie cell, and electrical repair gives every
# load of a tie with too many pins a tie of its own: the register files'
# 512 write-mask pins took 511 tie cells so. Here each macro's tied pins
# are sorted along its pin edge and cut into even runs of at most the
# fanout bound, and each run gets one tie beside the edge at the run's
# middle, on a net that repair leaves whole. A tie left without loads is
# removed. Sourced by the placement stage where macro_tie_runs is 1.
# Uses: max_fanout, macro_halo (settings); macro_insts (setup.tcl).

proc tie_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set tie_runs 0
set tie_pins 0
set old_tie_nets [dict create]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set edge_x_min [ord::dbu_to_microns [$box xMin]]
  set edge_x_max [ord::dbu_to_microns [$box xMax]]
  # tied pins of this macro by tie master
  set tied [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [tie_output $net]
    if {$driver eq ""} continue
    set xy [$iterm getAvgXY]
    if {[lindex $xy 0] == 0} {
      stage_fail "macro_ties: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set x [ord::dbu_to_microns [lindex $xy 1]]
    set y [ord::dbu_to_microns [lindex $xy 2]]
    dict lappend tied [[[$driver getInst] getMaster] getName] [list $y $x $iterm]
    dict set old_tie_nets [$net getName] $net
  }
  dict for {master_name pins} $tied {
    set master [[ord::get_db] findMaster $master_name]
    set pins [lsort -real -index 0 $pins]
    set count [llength $pins]
    set runs [expr {($count + $max_fanout - 1) / $max_fanout}]
    set per_run [expr {($count + $runs - 1) / $runs}]
    for {set start 0} {$start < $count} {incr start $per_run} {
      set run [lrange $pins $start [expr {$start + $per_run - 1}]]
      set name "macro_tie_[$inst getId]_$tie_runs"
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach tie_iterm [$tie getITerms] {
        if {[$tie_iterm isOutputSignal]} {
          $tie_iterm connect $net
        }
      }
      set sum_y 0.0
      foreach pin $run {
        lassign $pin y x iterm
        $iterm disconnect
        $iterm connect $net
        set sum_y [expr {$sum_y + $y}]
        incr tie_pins
      }
      # beside the pin edge, past the halo
      set x [lindex [lindex $run 0] 1]
      if {abs($x - $edge_x_min) < abs($x - $edge_x_max)} {
        set tie_x [expr {$edge_x_min - $macro_halo - [ord::dbu_to_microns [$master getWidth]]}]
      } else {
        set tie_x [expr {$edge_x_max + $macro_halo}]
      }
      set tie_y [expr {$sum_y / [llength $run]}]
      $tie setLocation [ord::microns_to_dbu $tie_x] [ord::microns_to_dbu $tie_y]
      $tie setPlacementStatus PLACED
      $net setDoNotTouch 1
      incr tie_runs
    }
  }
}
set removed_ties 0
dict for {name net} $old_tie_nets {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed_ties
  }
}
global_connect
puts "macro ties: $tie_pins macro pins on $tie_runs ties of at most $max_fanout pins, $removed_ties ties without loads removed"
if {$tie_pins > 0 && $tie_runs == 0} {
  stage_fail "macro_ties: $tie_pins tied pins and no tie"
}
