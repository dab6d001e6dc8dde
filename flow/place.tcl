source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 3_place_gp 0
