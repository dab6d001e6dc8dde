# SLVT cells of a layout database with the slack through each and whether
# it stands in the cone of an input port, one corner a session: setup slack
# at the slow corner, hold slack at the fast one.
# Environment: SLVT_STAGE (database under RESULTS_DIR), SLVT_SPEF,
# SLVT_CORNER, SLVT_CSV, and the flow's own variables.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

foreach name {SLVT_STAGE SLVT_SPEF SLVT_CORNER SLVT_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "slvt_paths: $name is not set"
  }
}
if {$::corners ne [list $::env(SLVT_CORNER)]} {
  stage_fail "slvt_paths: the session must hold $::env(SLVT_CORNER) alone, it holds $::corners"
}

set ::clock_tree_built 1
load_stage $::env(SLVT_STAGE)
if {![file exists $::env(SLVT_SPEF)]} {
  stage_fail "slvt_paths: no parasitics $::env(SLVT_SPEF)"
}
read_spef -corner $::env(SLVT_CORNER) $::env(SLVT_SPEF)

# INPUT PORT CONES
# Cells between the functional input ports and the first register or
# register file, walked forward in the database.
set block [ord::get_db_block]
set cone {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(fab|mc|snp|ring)_} [$bterm getName]]} continue
  if {[$bterm getNet] ne "NULL"} {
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
      if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
puts "slvt_paths: [dict size $cone] cells in the input ports' cones"

# SLVT CELLS
set kind [expr {$::env(SLVT_CORNER) eq $::setup_corner ? "max" : "min"}]
set channel [open $::env(SLVT_CSV) w]
puts $channel "instance,master,input_cone,slack_${kind}_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master]} continue
  set name [$inst getName]
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_$kind]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set slack_text [expr {$worst eq "" ? "" : [format %.1f $worst]}]
  puts $channel [format "%s,%s,%d,%s" $name $master [dict exists $cone $name] $slack_text]
  incr count
}
close $channel
puts "slvt_paths: $count SLVT cells written to $::env(SLVT_CSV)"
