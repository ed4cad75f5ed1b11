set from_db $::env(SSU_BUILD)/detail_place.odb
source flow/load.tcl
set reports $build_dir/reports

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Timing repair can leave a few loads over their limits: a second pass mends them,
# and timing is repaired again behind it.
repair_design
repair_timing -setup -setup_margin $setup_margin
check_supplies

# LEGALIZATION
detailed_placement
check_placement -verbose -report_file_name $reports/repair_check_placement.rpt
check_macros
estimate_parasitics -placement
check_constraints $reports/repair_check_setup.rpt

# REPORTS
report_design_area
report_wns > $reports/placed_wns.rpt
report_tns > $reports/placed_tns.rpt
report_worst_slack -max > $reports/placed_worst_slack.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/placed_endpoints.rpt
foreach group {clk_hr clk_bx asynchronous} {
    report_checks -path_delay max -path_group $group -group_path_count 10 \
        -fields {slew capacitance input_pin fanout} -digits 3 > $reports/placed_paths_$group.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_cell_usage > $reports/placed_cells.rpt
foreach report {placed_wns placed_tns placed_worst_slack} {
    puts [string trim [read [open $reports/$report.rpt]]]
}

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
