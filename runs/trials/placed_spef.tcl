source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

# The clock-tree stage has no routes, so its parasitics are estimated from
# the placement and written out for the hold-class script to read.
set ::clock_tree_built 1
load_stage $::env(SPEF_STAGE)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
