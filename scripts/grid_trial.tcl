# Power grid trial on a placed database: the grid is ripped up, built again
# with the straps that GRID_TRIAL gives (pairs of setting and value, such as
# "m6_width 0.288"), and each rail is solved at TT with a uniform activity
# scaled to IR_POWER_W, fed at the bump points of the new grid. The drop of
# one trial against another on the same placement shows what a strap change
# costs before a layout is run with it.
#
# Environment: GRID_TRIAL, IR_POWER_W, and the flow's own variables, with
# RESULTS_DIR holding 4_place.odb.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

if {$::corners ne {TT}} {
  stage_fail "grid_trial: the session must hold the typical corner alone, it holds $::corners"
}
foreach {name value} $::env(GRID_TRIAL) {
  set ::$name $value
}
load_stage 4_place

# GRID
pdngen -ripup
source [file join $::flow_dir pdn.tcl]
write_def [file join $::results_dir trial.def]

# ACTIVITY
proc total_power {} {
  sta::redirect_string_begin
  report_power -corner TT
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    stage_fail "grid_trial: no total in the power report"
  }
  return [list $total $leakage]
}
set activity 0.1
set_power_activity -global -activity $activity
lassign [total_power] first leakage
set target $::env(IR_POWER_W)
set activity [expr {$activity * ($target - $leakage) / ($first - $leakage)}]
set_power_activity -global -activity $activity
lassign [total_power] scaled leakage
puts [format "grid_trial: activity %.4f gives %.4f W" $activity $scaled]

# DROP
foreach net {VDD VSS} {
  set volts [expr {$net eq "VSS" ? 0.0 : 0.70}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages [file join $::results_dir ir_$net.csv]
  analyze_power_grid -net $net -corner TT -vsrc [file join $::results_dir bump_sources_$net.csv] \
    -voltage_file $voltages
}
puts "grid_trial: done"
