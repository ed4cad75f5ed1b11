set from_db $::env(SSU_BUILD)/global_place.odb
source flow/load.tcl

# PORT BUFFERS
# Every switching port, the stitched scan ports included, meets a buffer of its
# own before any logic, so the block's pins load and drive one known cell.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
check_supplies

# LEGALIZATION
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/resize_check_placement.rpt

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns
report_tns
write_db $build_dir/detail_place.odb
