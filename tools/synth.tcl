# gatesyn tools/synth.tcl OUT_DIR [units]
set out_dir [lindex $argv 0]
set count_units [expr {[lindex $argv 1] eq "units"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# MAP DEPTH
# 256 is release 2.1's map and takes no define, which keeps its netlist as it was.
set map_depth 256
if {[info exists ::env(SSU_MAP_DEPTH)] && $::env(SSU_MAP_DEPTH) ne ""} {
    set map_depth $::env(SSU_MAP_DEPTH)
}
if {$map_depth ni {256 512}} {
    error "SSU_MAP_DEPTH must be 256 or 512, not $map_depth"
}

# LIBRARIES
# The cell library comes first, since it sets the units; the macro's view goes last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_${map_depth}x32_c2_bm_bist_slow_1p08V_125C.lib
# The technology LEF gives wire estimates in place of the library's wire load model.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan flops come with the swap after the floorplan; clock gates only where the RTL places them.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf* sg13g2_antennanp sg13g2_dlygate*}

# DESIGN RULES
# Registers keep their polarity and names, so the netlist can be proved against the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# A count by unit keeps the units apart; the layout takes the flat netlist.
if {$count_units} {
    set_keep_hierarchy {ssu_hit_pipe ssu_intake ssu_bank ssu_pkt_rx ssu_cone_table ssu_dispatch
                        ssu_sched ssu_xbar ssu_engine ssu_packer ssu_clk_mux}
}
set depth_define {}
if {$map_depth != 256} {
    set depth_define [list -define SSU_MAP_DEPTH=$map_depth]
}
read_rtl -top ssu {*}$depth_define [lsort [glob rtl/*.sv]]
link_design ssu
read_sdc -read_dir /opt/signoff constraints/ssu_hr.sdc

# SYNTHESIS
synthesize

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -group_path_count 10 > $out_dir/paths.rpt

if {!$count_units} {
    write_netlist $out_dir/ssu.synth.v
}
