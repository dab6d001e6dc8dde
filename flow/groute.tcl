source [file join [file dirname [info script]] setup.tcl]

load_stage 4_place

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

congestion_hotspots [file join $results_dir 5_groute_hotspots.rpt]

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

save_stage 5_groute 0
