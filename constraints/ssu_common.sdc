# CLOCKS
create_clock -name clk_bx -period 24.95 [get_ports clk_bx]
create_clock -name clk_hr -period 7.272 [get_ports clk_hr]
create_clock -name clk_lr -period 14.545 [get_ports clk_lr]
if {$ssu_mode eq "shift"} {
    create_clock -name clk_scan -period 50.0 [get_ports clk_scan]
}

set_clock_uncertainty -setup 0.6 [get_clocks clk_bx]
set_clock_uncertainty -setup 0.2 [get_clocks clk_hr]
set_clock_uncertainty -setup 0.4 [get_clocks clk_lr]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_bx clk_hr clk_lr}]
if {$ssu_mode eq "shift"} {
    set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
}

# The layout flow sets clock_tree_built once the tree exists and reads this file again.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_bx clk_hr clk_lr clk_scan}]
set_load 0.020 [all_outputs]
