set from_db $::env(SSU_BUILD)/placed.odb
source flow/load.tcl
set reports $build_dir/reports

# CLOCK MUX CELLS
# The clock paths of the clock mux and of both scan muxes are matched by hand and keep
# their cells. Their flops stay free, since the tree builder stops on a flop it may not touch.
set_dont_touch [get_cells {u_clk_mux.u_gate_hr.u_cell u_clk_mux.u_gate_lr.u_cell
    u_clk_mux.u_inv_hr u_clk_mux.u_inv_lr u_clk_mux.u_combine}]
foreach scan_mux {u_scan_mux_core u_scan_mux_bx} {
    set_dont_touch [get_cells [lmap cell {u_func u_scan u_mux u_inv u_drive} { string cat $scan_mux . $cell }]]
}

# CLOCK GATE STAGES
# The delay cell and root buffer behind each gate of registers (ssu_clk_gate) are sized
# with the gate cell so that the three cancel, and the tree behind the gate starts at
# the root buffer. They keep their cells.
set gate_stages 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_clk_gate\.g_stage\.u_(stage|root)$} [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr gate_stages
}
puts "cts: $gate_stages clock gate stage cells kept"

# MODES AND CORNERS
# Every mode is loaded at the slow and the fast corner before the tree is built, so
# the clk_lr side of the clock mux is balanced as the clk_hr side is, and hold is
# repaired for all of them. Each mode's scenes exist before its constraints are
# read, so its port budgets count from its own tree.
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib]
foreach lib $fast_libs {
    read_liberty $lib
}
set modes {hr lr shift}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_constraints constraints/ssu_$mode.sdc
}
set_mode $timing_mode
set all_scenes [lmap scene [get_scenes] { get_name $scene }]

source flow/spare_clocks.tcl

# A tree trial may measure the latency trim elsewhere than its level does.
if {[info exists trial_trim_at]} {
    set latency_trim_at $trial_trim_at
}

# READ-DATA REGISTER ROOTS
source flow/clock_duty.tcl
source flow/clock_latency.tcl
source flow/read_clock.tcl
if {$read_clock_lead > 0} {
    read_register_roots
}

# CLOCK TREES
# The builder traces each clock through the fixed mux cells, so the core tree starts at
# the core scan mux output and the clk_bx tree at its own. The fanout limit of 8 binds the leaves.
set cts_max_skew 0.3
estimate_parasitics -placement
# The tree is built of buffers only. An inverter swaps the phases, so a pair cancels
# only where both stages have the same cell, load and input slew, which the builder
# does not hold to. sg13g2_buf_4 rises 20 to 30 ps slower than it falls at the slow
# corner and is left out.
if {![info exists cts_cells]} {
    set cts_cells {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
}
# A leaf takes one sink less than the fanout limit, so every leaf has room for a
# spare flop now and for a register that a later change adds.
clock_tree_synthesis -sink_clustering_size [expr {$max_clock_fanout - 1}] -max_skew $cts_max_skew \
    -buf_list $cts_cells
report_cts -out_file $reports/cts.rpt
set_dont_touch [get_cells $spare_flops]
if {$read_clock_lead > 0} {
    read_roots_free
}

# DUTY CYCLE
# Port budgets follow the tree, so the constraints are read again before the sizing
# pass and the repair.
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    read_constraints constraints/ssu_$mode.sdc
}
set_mode $timing_mode
# The level's settings give the order of the passes, and a trial of the tree
# (flow/tree_trial.tcl) may leave passes out.
if {![info exists tree_passes]} {
    set tree_passes $tree_pass_order
}
estimate_parasitics -placement
duty_spread built
set latency_reported [expr {$latency_trim_at eq "registers" || [info exists trial]}]
if {$latency_reported} {
    latency_report built
}
foreach pass $tree_passes {
    switch -- $pass {
        latency { trim_latency }
        size { duty_resize }
        balance { duty_balance }
        late { late_read_registers }
        lead { lead_read_clocks $read_clock_lead }
        default { error "cts: unknown tree pass $pass" }
    }
    estimate_parasitics -placement
}
duty_spread passes
if {$latency_reported} {
    latency_report passes
}

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# HOLD REPAIR
# The margin is kept everywhere, since hold into the map macros needs it.
set hold_margin 0.1
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt
check_supplies

# REPORTS
estimate_parasitics -placement
foreach scene $all_scenes {
    report_clock_latency -scenes $scene -digits 3 > $reports/cts_latency_$scene.rpt
    report_clock_skew -scenes $scene -digits 3 > $reports/cts_skew_$scene.rpt
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 5 -digits 3 \
        > $reports/cts_slack_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_cell_usage > $reports/cts_cells.rpt

if {$read_clock_lead > 0} {
    read_clock_report
}

if {$latency_reported} {
    latency_report final
}

# The build stops here, before routing, when the core tree spreads the high phase
# by more than the limit.
set spread [duty_spread final]
if {$spread > $duty_max_spread} {
    error [format "cts: the core clock pins spread the high phase by %.1f ps at hr slow, over %.1f" \
        [expr {$spread * 1000}] [expr {$duty_max_spread * 1000}]]
}

# Every cell of both trees keeps its cell in the later stages' repairs,
# since a resized tree cell would move the phases measured here.
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr tree_cells
}
puts "cts: $tree_cells tree cells kept"
report_design_area
report_wns
report_tns
report_wns -min
report_tns -min

write_db $build_dir/cts.odb
