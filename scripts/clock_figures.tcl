# Insertion delay, spread and slew at the register clock pins of each
# clock, for one corner a session (the settings override names it alone).
# Environment: CLOCK_STAGE (database under RESULTS_DIR), CLOCK_SPEF, and
# the flow's own variables.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

foreach name {CLOCK_STAGE CLOCK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "clock_figures: $name is not set"
  }
}
if {[llength $::corners] != 1} {
  stage_fail "clock_figures: the session must hold one corner, it holds $::corners"
}
set ::clock_tree_built 1
load_stage $::env(CLOCK_STAGE)
read_spef $::env(CLOCK_SPEF)

proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    stage_fail "clock_figures: no $property at [get_full_name $pin]"
  }
  return $value
}

puts [format "%-6s %-6s %8s %9s %9s %9s %9s %9s" corner clock sinks "min_ps" "mean_ps" "max_ps" "spread_ps" "slew_ps"]
foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    stage_fail "clock_figures: [get_name $clock] reaches no register"
  }
  set times {}
  set slews {}
  foreach pin $pins {
    lappend times [number $pin arrival_max_rise]
    lappend slews [number $pin slew_max]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-6s %-6s %8d %9.1f %9.1f %9.1f %9.1f %9.1f" $::corners [get_name $clock] [llength $pins] \
          $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] \
          [tcl::mathfunc::max {*}$slews]]
}
