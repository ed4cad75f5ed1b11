# FRM_READY PATHS AT PLACEMENT
# frm_ready reaches the packer's pop pointers and fill counters in the same cycle.
# The placed layout's worst paths from the port, with placement wires, in hr at
# the slow corner.
set from_db $::env(SSU_BUILD)/placed.odb
source flow/load.tcl
set reports $build_dir/reports

estimate_parasitics -placement
report_checks -from [get_ports frm_ready] -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 3 > $reports/placed_frm_ready_ends.rpt
report_checks -from [get_ports frm_ready] -fields {capacitance fanout input_pin} -digits 3 \
    > $reports/placed_frm_ready.rpt
set paths [find_timing_paths -from [get_ports frm_ready] -group_path_count 1]
if {![llength $paths]} {
    error "frm_ready path: no timed path from frm_ready"
}
puts [format "frm_ready path: worst slack %.3f ns at %s" [get_property [lindex $paths 0] slack] \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
