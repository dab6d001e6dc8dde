# Slack at the register-file macros' pins and their clock arrival, one
# corner a session (the settings override names that corner alone).
# For each macro: the worst setup and hold slack over its input pins, the
# worst setup slack of the paths that start at its outputs, and the clock
# arrival at its write clock pin.
# Environment: MACRO_STAGE (database under RESULTS_DIR), MACRO_SPEF, and
# the flow's own variables.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

foreach name {MACRO_STAGE MACRO_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "macro_slacks: $name is not set"
  }
}
if {[llength $::corners] != 1} {
  stage_fail "macro_slacks: the session must hold one corner, it holds $::corners"
}
set ::clock_tree_built 1
load_stage $::env(MACRO_STAGE)
read_spef $::env(MACRO_SPEF)

proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    stage_fail "macro_slacks: no $property at [get_full_name $pin]"
  }
  return $value
}

puts [format "%-44s %8s %8s %8s %8s" "macro, corner $::corners" in_setup in_hold out_setup clock]
set macros [macro_insts]
if {[llength $macros] == 0} {
  stage_fail "macro_slacks: no macro"
}
foreach inst $macros {
  set name [$inst getName]
  set in_setup {}
  set in_hold {}
  set out_setup {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins $name/[$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      if {[$mterm getName] in {rclk wclk}} continue
      # Inputs tied to a constant have no path.
      if {![string is double -strict [get_property $pin slack_max]]} continue
      lappend in_setup [number $pin slack_max]
      lappend in_hold [number $pin slack_min]
    } else {
      lappend out_setup [number $pin slack_max]
    }
  }
  if {[llength $in_setup] == 0 || [llength $out_setup] == 0} {
    stage_fail "macro_slacks: $name has no timed input or output"
  }
  puts [format "%-44s %8.1f %8.1f %8.1f %8.1f" $name [tcl::mathfunc::min {*}$in_setup] \
          [tcl::mathfunc::min {*}$in_hold] [tcl::mathfunc::min {*}$out_setup] \
          [number [get_pins $name/wclk] arrival_max_rise]]
}
