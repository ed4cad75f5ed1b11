set from_db $::env(SSU_BUILD)/placed.odb
source flow/load.tcl

# GLOBAL ROUTE TRIAL
# A trial route of the placed block gives the congestion picture; nothing is saved.
source flow/route_layers.tcl
dict for {layers share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion -congestion_report_file $build_dir/reports/placed_congestion.rpt -verbose
