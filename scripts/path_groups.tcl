# Worst setup path into each group of registers, one corner a session (the
# settings override names that corner alone). Groups come from PATH_GROUPS
# as name=pattern pairs over register instance names; PATH_STAGE names the
# database under RESULTS_DIR and PATH_SPEF, where set, its parasitics.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

foreach name {PATH_STAGE PATH_GROUPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "path_groups: $name is not set"
  }
}
if {[llength $::corners] != 1} {
  stage_fail "path_groups: the session must hold one corner, it holds $::corners"
}
set ::clock_tree_built [expr {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""}]
load_stage $::env(PATH_STAGE)
if {$::clock_tree_built} {
  read_spef $::env(PATH_SPEF)
} else {
  estimate_parasitics -placement
}

puts [format "path_groups: %-14s %6s %9s %9s  %s" group ends slack_ps levels "worst end, from"]
foreach pair $::env(PATH_GROUPS) {
  lassign [split $pair =] group pattern
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] ne "D"} {
        continue
      }
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    stage_fail "path_groups: no register input matches $pattern"
  }
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    stage_fail "path_groups: no timed path into $group"
  }
  set slack [expr {[get_property $path slack] * 1.0}]
  set points [get_property $path points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  puts [format "path_groups: %-14s %6d %9.1f %9d  %s, from %s" $group [llength $pins] $slack \
          [expr {[llength $points] / 2}] $end $start]
  report_checks -to $end -path_delay max -format full_clock_expanded -digits 1
}
