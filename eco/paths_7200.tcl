source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# Slack at the loads of every net that the ECO changed, in one database:
# release 1.2's start or the ECO's result (PATHS_DB, PATHS_SPEF), the worst
# setup and hold over SS and FF, for the before-and-after table of the run
# record. Spare tie nets are left out, and so is a pin with no timed path.
set ::clock_tree_built 1
read_libraries
read_db $::env(PATHS_DB)
read_constraints
set_parasitics_model
set_derates
foreach corner $corners {
  read_spef -corner $corner $::env(PATHS_SPEF)
}

# the loads of the changed nets, taken in the ECO's database
if {[info exists ::env(PATHS_NETS)]} {
  set channel [open $::env(PATHS_NETS)]
  set pins {}
  foreach name [split [string trim [read $channel]] \n] {
    if {[string match spare_* $name]} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      stage_fail "no net $name"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  close $channel
  set channel [open $::env(PATHS_PINS) w]
  puts $channel [join [lsort $pins] \n]
  close $channel
}
set channel [open $::env(PATHS_PINS)]
set pins [split [string trim [read $channel]] \n]
close $channel

set out [open $::env(PATHS_OUT) w]
puts $out "# pin setup_SS_ps hold_FF_ps"
foreach name $pins {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    puts $out "$name - -"
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    puts $out "$name - -"
  } else {
    puts $out [format "%s %.1f %.1f" $name $setup $hold]
  }
}
close $out
