# Insertion delay, spread and slew at the register clock pins of each
# clock, and apart from them at the register files' clock pins, for one
# corner a session (the settings override names it alone).
# Environment: CLOCK_STAGE (database under RESULTS_DIR), CLOCK_SPEF,
# CLOCK_MODE (func or shift; the layout's own mode when unset), and the
# flow's own variables.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

foreach name {CLOCK_STAGE CLOCK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "clock_figures: $name is not set"
  }
}
if {[llength $::corners] != 1} {
  stage_fail "clock_figures: the session must hold one corner, it holds $::corners"
}
if {[info exists ::env(CLOCK_MODE)] && $::env(CLOCK_MODE) ne ""} {
  set ::SIGNOFF_MODE $::env(CLOCK_MODE)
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

set mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "layout"}]
puts [format "%-6s %-6s %-6s %-9s %6s %9s %9s %9s %9s %9s" mode corner clock sinks count "min_ps" "mean_ps" "max_ps" "spread_ps" "slew_ps"]
foreach clock [all_clocks] {
  set groups [dict create registers {} macros {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    dict lappend groups [expr {[lsearch -exact $::macro_masters [file tail $cell]] >= 0 ? "macros" : "registers"}] $pin
  }
  if {[llength [dict get $groups registers]] == 0} {
    stage_fail "clock_figures: [get_name $clock] reaches no register"
  }
  dict for {group pins} $groups {
    if {[llength $pins] == 0} continue
    set times {}
    set slews {}
    foreach pin $pins {
      lappend times [number $pin arrival_max_rise]
      lappend slews [number $pin slew_max]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-6s %-6s %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $mode $::corners [get_name $clock] $group \
            [llength $pins] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high \
            [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
  }
}
