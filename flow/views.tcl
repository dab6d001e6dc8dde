source [file join [file dirname [info script]] setup.tcl]

# ONE CORNER A SESSION
# With several corners loaded the timing model takes the slow clock-to-output
# at every corner, so each view is written in a session of its own.
set view_corner $::env(VIEW_CORNER)
set views_dir [file normalize $::env(VIEWS_DIR)]
file mkdir $views_dir
set ::corners [list $view_corner]
set ::views_without_drivers 1
set ::clock_tree_built 1

read_libraries
read_db [file join $results_dir 8_eco.odb]
read_constraints
set_derates

set spef [file join $views_dir ${design}_$view_corner.spef]
load_extracted_parasitics $spef

# TIMING VIEW
write_timing_model -corner $view_corner -library_name ${design}_$view_corner \
  [file join $views_dir ${design}_$view_corner.lib]

# PHYSICAL AND LOGICAL VIEWS
if {$view_corner eq $setup_corner} {
  write_abstract_lef [file join $views_dir $design.lef]
  write_verilog [file join $views_dir $design.v]
  write_sdc [file join $views_dir $design.sdc]
}
