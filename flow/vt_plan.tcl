# VT PLAN
# SLVT stays where synthesis and setup repair put it, except in the cones
# of the functional input ports and on short paths (hold slack under
# vt_short_hold ps), where it only makes hold harder. There each SLVT
# cell goes to LVT of the same size, unless its worst setup slack would
# then fall under vt_keep_slack ps. Runs after setup repair and before
# hold repair.
if {![info exists vt_keep_slack] || ([info exists vt_plan_stages] && $vt_stage ni $vt_plan_stages)} {
  return
}

set block [ord::get_db_block]

# INPUT PORT CONES
set input_cone {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^(fab|mc|snp|ring)_} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $input_cone [$inst getName]]} continue
      dict set input_cone [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

proc vt_output_slack {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SWAP, BEST SLACK FIRST
set candidates {}
set total 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} continue
  incr total
  if {[dict exists $input_cone [$inst getName]] || [vt_output_slack $inst min] < $vt_short_hold} {
    lappend candidates [list [vt_output_slack $inst max] $inst]
  }
}
set swapped 0
set kept 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry before inst
  set slow [$inst getMaster]
  set fast [[ord::get_db] findMaster [regsub {_SL$} [$slow getName] _L]]
  if {$fast eq "NULL"} continue
  $inst swapMaster $fast
  if {[vt_output_slack $inst max] < $vt_keep_slack} {
    $inst swapMaster $slow
    incr kept
    continue
  }
  incr swapped
}
puts "vt plan: $total SLVT cells, [llength $candidates] in the input ports' cones ([dict size $input_cone] cells)\
  or on short paths, $swapped of them to LVT, $kept kept for setup"
