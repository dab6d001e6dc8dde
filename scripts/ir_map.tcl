# Static IR-drop map of a routed database, one supply net a session.
#
# Runs in the layout tool. Loads the database with its parasitics at the
# typical corner, sets a uniform switching activity scaled so that the
# block's total power equals IR_POWER_W (the sign-off run's figure), feeds
# the net at the bump points that the floorplan stage listed, and writes
# the solver's node voltages (IR_VOLTAGES) for scripts/ir_breakdown.py.
# The activity is uniform, not the workload's, so the map shows where the
# grid spends the drop, and the sign-off run gives the figure itself.
#
# With IR_SWEEP=1 it solves the grid again once for each metal and via
# layer with that layer's resistance cut to a hundredth, and writes each
# solution beside the first (IR_VOLTAGES with _M5, _V4 and so on before
# .csv), so that the drop each layer carries can be read off.
#
# Environment: IR_STAGE, IR_SPEF, IR_NET (VDD or VSS), IR_POWER_W,
# IR_VOLTAGES, IR_REPORT, IR_SWEEP, and the flow's own variables.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

foreach name {IR_STAGE IR_SPEF IR_NET IR_POWER_W IR_VOLTAGES IR_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "ir_map: $name is not set"
  }
}
if {$::corners ne {TT}} {
  stage_fail "ir_map: the session must hold the typical corner alone, it holds $::corners"
}
set net $::env(IR_NET)
set sources [file join $::results_dir bump_sources_$net.csv]
foreach file [list $::env(IR_SPEF) $sources] {
  if {![file exists $file]} {
    stage_fail "ir_map: missing input $file"
  }
}

set ::clock_tree_built 1
load_stage $::env(IR_STAGE)
read_spef $::env(IR_SPEF)

# Activity: a first pass at a known activity, then scaled to the target.
proc total_power {} {
  sta::redirect_string_begin
  report_power -corner TT
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    stage_fail "ir_map: no total in the power report"
  }
  return [list $total $leakage]
}
set activity 0.1
set_power_activity -global -activity $activity
lassign [total_power] first leakage
set target $::env(IR_POWER_W)
if {$first <= $leakage || $target <= $leakage} {
  stage_fail "ir_map: cannot scale the activity (power $first W, leakage $leakage W, target $target W)"
}
set activity [expr {$activity * ($target - $leakage) / ($first - $leakage)}]
set_power_activity -global -activity $activity
lassign [total_power] scaled leakage
puts [format "ir_map: activity %.4f gives %.4f W (target %.4f W)" $activity $scaled $target]

# The kit's supply at the typical corner.
set volts [expr {$net eq "VSS" ? 0.0 : 0.70}]
set_pdnsim_net_voltage -net $net -voltage $volts
analyze_power_grid -net $net -corner TT -vsrc $sources \
  -voltage_file $::env(IR_VOLTAGES) -error_file $::env(IR_REPORT).errors
sta::redirect_string_begin
report_power -corner TT
set text [sta::redirect_string_end]
set channel [open $::env(IR_REPORT) w]
puts $channel [format "net %s, activity %.4f, power %.4f W" $net $activity $scaled]
puts $channel $text
close $channel

# LAYER SWEEP
if {[info exists ::env(IR_SWEEP)] && $::env(IR_SWEEP) eq "1"} {
  set rc_file [file join $::stack_dir setRC.tcl]
  set layers {}
  set channel [open $rc_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_layer_rc\s+(-layer|-via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind layer resistance]} {
      lappend layers [list $kind $layer $resistance]
    }
  }
  close $channel
  if {[llength $layers] == 0} {
    stage_fail "ir_map: no layer resistance in $rc_file"
  }
  set stem [file rootname $::env(IR_VOLTAGES)]
  foreach entry $layers {
    lassign $entry kind layer resistance
    set_layer_rc $kind $layer -resistance [expr {$resistance / 100.0}]
    analyze_power_grid -net $net -corner TT -vsrc $sources -voltage_file ${stem}_$layer.csv
    set_layer_rc $kind $layer -resistance $resistance
    puts "ir_map: $layer at a hundredth of its resistance written to ${stem}_$layer.csv"
  }
}
