source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# Timing of release 1.3's routed ECO in one sign-off mode (SIGNOFF_MODE,
# func or shift), at SS and FF, from the stage's own extraction. Each mode
# runs in a session of its own. Negative setup or hold slack fails.
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_libraries
read_db [file join $results_dir 9_eco.odb]
read_constraints
set_parasitics_model
set_derates
set_cell_limits
foreach corner $corners {
  read_spef -corner $corner [file join $results_dir 9_eco.spef]
}

set report [file join $results_dir 9_eco_timing_$mode.rpt]
set channel [open $report w]
set worst 1e9
foreach clock {uclk rclk} {
  foreach corner {SS FF} {
    foreach kind {setup hold} {
      lassign [slack_line $clock $kind $corner] line slack
      puts $channel "$mode $line"
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
}
close $channel
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded >> $report
puts [format "ECO timing %s: worst slack %.1f ps over setup and hold at SS and FF, see %s" $mode $worst $report]
if {$worst < 0} {
  stage_fail "negative slack in mode $mode"
}
