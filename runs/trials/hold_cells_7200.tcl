source [file join [file dirname [file normalize [info script]]] .. .. flow settings_7200.tcl]

# HOLD REPAIR
# The grade's own flow, with the library's hold buffers open to hold
# repair at the tree, route and ECO stages. Synthesis and setup repair
# still keep them out.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
