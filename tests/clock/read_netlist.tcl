set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow
if {[info exists ::env(SSU_CORNER)]} {
    set corner $::env(SSU_CORNER)
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$macro_corner.lib
read_verilog $::env(SSU_NETLIST)
link_design ssu
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_bx clk_hr clk_lr clk_scan}]
