set ssu_mode shift
source constraints/ssu_common.sdc

# CASE ANALYSIS
# Shift mode: every register runs on clk_scan and shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# SCAN INTERFACE
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max [expr {0.40 * 50.0}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.40 * 50.0}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL INTERFACES
# The functional ports keep a budget against clk_scan, the only clock that reaches
# their registers while the chains shift.
set functional_inputs [get_ports {stub_in[*] stub_bc0 hit_in[*] pkt_data[*] pkt_valid frm_ready}]
set functional_outputs [get_ports {hit_out[*] pkt_ready frm_data[*] frm_valid}]
set_input_delay {*}$outside -max [expr {0.40 * 50.0}] $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max [expr {0.40 * 50.0}] $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

source constraints/ssu_crossings.sdc
