set ::clock_tree_built 1
set from_db $::env(SSU_BUILD)/eco.odb
source flow/load.tcl
set reports $build_dir/reports
set final_dir $build_dir/final
file mkdir $final_dir

# FILLER
# Plain fill cells only, since the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_supplies
check_placement -verbose -report_file_name $reports/final_check_placement.rpt

# ROUTING CHECKS
set antenna_count [check_antennas -report_file $reports/final_antennas.rpt]
detailed_route -check_only -output_drc $reports/final_drc.rpt

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the router's
# patches. The netlist leaves out the fillers, which have no function.
write_db $build_dir/final.odb
write_def $final_dir/ssu.def
write_verilog -remove_cells $fill_cells $final_dir/ssu.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final_extracted.spef
read_spef $build_dir/final_extracted.spef
report_wns > $reports/final_wns.rpt
report_tns > $reports/final_tns.rpt
report_worst_slack -max > $reports/final_worst_setup.rpt
report_worst_slack -min > $reports/final_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_cell_usage > $reports/final_cells.rpt
report_design_area
foreach report {final_wns final_tns final_worst_setup final_worst_hold} {
    puts [string trim [read [open $reports/$report.rpt]]]
}
puts "antenna violations: $antenna_count"
