set ssu_mode hr
set core_clock clk_hr
source constraints/ssu_common.sdc

# CASE ANALYSIS
# Functional mode: scan muxes pass the functional clocks and no register shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Mode hr runs the core on clk_hr, so the lr side of the clock mux is held off
# at the output of its clock gate.
set_case_analysis 0 [get_pins u_clk_mux.u_gate_lr.u_cell/GCLK]

source /opt/signoff/sdc.tcl

# CLK_BX INTERFACE
set outside [at_mean_arrival clk_bx]
set_input_delay {*}$outside -max 11.0 [get_ports {stub_in[*] stub_bc0}]
set_input_delay {*}$outside -min 0.0 [get_ports {stub_in[*] stub_bc0}]
set_input_delay {*}$outside -max [expr {0.50 * 24.95}] [get_ports {hit_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * 24.95}] [get_ports {hit_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hit_out[*]}]

# CORE INTERFACE
set core_period 7.272
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports {pkt_data[*] pkt_valid frm_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {pkt_data[*] pkt_valid frm_ready}]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports {pkt_ready frm_data[*] frm_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {pkt_ready frm_data[*] frm_valid}]

# SCAN PORTS
# The chains stay connected while scan_en is low, so their ports keep a budget
# against the clock of their chain: chains 0 and 1 are on the clk_bx tree and
# chains 2 to 7 on the core tree.
set outside [at_mean_arrival clk_bx]
set_input_delay {*}$outside -max [expr {0.40 * 24.95}] [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max [expr {0.40 * 24.95}] [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set core_scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

source constraints/ssu_crossings.sdc
