set ::clock_tree_built 1
set from_db $::env(SSU_BUILD)/cts.odb
source flow/load.tcl
set reports $build_dir/reports

# GLOBAL ROUTE
# The same spare tracks as in the congestion trial of the placed block.
source flow/route_layers.tcl
dict for {layers share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
with_output_to_variable route_log {
    global_route -congestion_report_file $reports/route_congestion.rpt -verbose
}
puts -nonewline $route_log
# The last column of the total line of the congestion table is the overflow.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s+/\s+\d+\s+/\s+(\d+)\s*$} $route_log -> overflow]} {
    error "route: no congestion table in the global route's output"
}

# HIT-BUS BAND
source flow/band_count.tcl
count_band_crossings $reports/route_band.rpt

# MODES AND CORNERS
source flow/timing.tcl
load_scenes

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set setup_wns [worst_slack hr_slow max]
set setup_tns [negative_sum hr_slow max]
set hold_wns [worst_slack hr_fast min]
set channel [open $reports/route_global.rpt w]
puts $channel [format "overflow %d tracks\nsetup hr slow wns %.3f tns %.3f\nhold hr fast wns %.3f" \
    $overflow $setup_wns $setup_tns $hold_wns]
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    puts $channel [format "%-10s setup %.3f hold %.3f" $scene [worst_slack $scene max] [worst_slack $scene min]]
}
close $channel
puts [string trim [read [open $reports/route_global.rpt]]]
report_checks -path_delay max -scenes hr_slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/route_global_setup.rpt
report_checks -path_delay min -scenes {hr_slow hr_fast shift_fast} -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/route_global_hold.rpt

# Detailed routing starts only from a global route without overflow and with setup
# nearly met, since neither is mended in the detailed route. An edge over the adjusted
# capacity still holds the tracks that the adjustment keeps back for the detailed
# router, so a few such edges pass when the router reports free tracks on every one.
# The router's last iterations often leave one such edge, each time elsewhere.
set route_setup_limit -0.15
set spare_track_overflow_limit 4
set spare_tracks_free [regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $route_log]
if {$overflow > 0 && !($spare_tracks_free && $overflow <= $spare_track_overflow_limit)} {
    error "route: global route overflows by $overflow tracks, see $reports/route_congestion.rpt"
}
if {$overflow > 0} {
    puts "route: $overflow tracks over the adjusted capacity, all on edges with free tracks"
}
if {$setup_wns < $route_setup_limit} {
    error "route: setup misses by [format %.3f $setup_wns] ns at global route"
}

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_supplies

# ANTENNAS
repair_antennas sg13g2_antennanp
check_supplies
check_antennas -report_file $reports/route_antennas_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_db $build_dir/route.odb
