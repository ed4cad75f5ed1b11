# CROSSINGS
# Each crossing ends on the first stage of a two-flop synchronizer of the clock mux
# and is bounded by a maximum delay without clock latency. Its hold check between
# unrelated clocks means nothing and is removed. The rate bit comes from the core
# clock, so its synchronizer on the clock that runs the core is an ordinary path and
# keeps its checks: only the other side is a crossing in hr and lr.
set crossing_syncs {u_sync_lr_on u_sync_hr_on}
switch $ssu_mode {
    hr      { lappend crossing_syncs u_sync_sel_lr }
    lr      { lappend crossing_syncs u_sync_sel_hr }
    shift   { lappend crossing_syncs u_sync_sel_hr u_sync_sel_lr }
}
set sync_first_stages [get_pins [lmap sync $crossing_syncs { string cat u_clk_mux. $sync .stage1_q*/D }]]
set_max_delay 7.0 -ignore_clock_latency -to $sync_first_stages
set_false_path -hold -to $sync_first_stages

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and are released through reset synchronizers,
# or reach the registers directly in test_mode. The pin-to-register delay is bounded.
set reset_ports [get_ports {rst_bx_n rst_core_n}]
set_max_delay 7.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# MAP MACROS
# The write-to-read path from port A to port B of the map macros needs no exception,
# because the macro's Liberty has no arc between A_CLK and B_CLK.
