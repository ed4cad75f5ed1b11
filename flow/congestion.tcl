set from_db $::env(SSU_BUILD)/placed.odb
source flow/load.tcl

# GLOBAL ROUTE TRIAL
# A trial route of the placed block gives the congestion picture; nothing is saved.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $build_dir/reports/placed_congestion.rpt -verbose
