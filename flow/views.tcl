source flow/settings.tcl
source flow/checks.tcl
if {[info exists ::env(SSU_THREADS)]} {
    set thread_count $::env(SSU_THREADS)
}
set_thread_count $thread_count
set handoff_dir $build_dir/handoff
set work_dir $build_dir/views
set reports $build_dir/reports
file mkdir $handoff_dir $work_dir $reports

set view $::env(SSU_VIEW)
set corner_libs [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${macro_master}_slow_1p08V_125C] \
    typ  [list sg13g2_stdcell_typ_1p20V_25C ${macro_master}_typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${macro_master}_fast_1p32V_m55C]]

read_db $build_dir/final.odb
set ::clock_tree_built 1

if {$view eq "constraints"} {
    # CONSTRAINTS BY MODE
    # All three corners are loaded, so each port budget is written against the
    # register whose clock arrival is nearest the mean at every corner.
    dict for {corner libs} $corner_libs {
        lassign $libs cell_lib macro_lib
        read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
        read_liberty $kit/sg13g2_sram/lib/$macro_lib.lib
    }
    foreach mode {hr lr shift} {
        set_mode $mode
        dict for {corner libs} $corner_libs {
            define_scene ${mode}_$corner -mode $mode -liberty $libs
        }
    }

    # The wires are extracted once every scene exists, since a scene defined later
    # has none, and ahead of the constraints, whose port budgets follow the clock
    # arrivals.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work_dir/constraints.spef
    read_spef $work_dir/constraints.spef
    foreach mode {hr lr shift} {
        set_mode $mode
        read_constraints constraints/ssu_$mode.sdc
    }
    foreach mode {hr lr shift} {
        write_sdc -mode $mode $handoff_dir/ssu_$mode.sdc
    }

    # The timing views are made from the main mode without drivers on the ports,
    # since write_timing_model counts the port's driving cell into every arc.
    set source [open $handoff_dir/ssu_$timing_mode.sdc]
    set target [open $work_dir/ssu_model.sdc w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell *" $line]} {
            puts $target $line
        }
    }
    close $source
    close $target

    # ABSTRACT AND NETLISTS
    # The physical netlist keeps every instance with its supply pins, fill included.
    write_abstract_lef $handoff_dir/ssu.lef
    write_verilog -include_pwr_gnd $handoff_dir/ssu_physical.v
} else {
    set corner $view
    lassign [dict get $corner_libs $corner] cell_lib macro_lib
    read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
    read_liberty $kit/sg13g2_sram/lib/$macro_lib.lib

    # PARASITICS
    # The kit's flow gives one set of extraction rules, so every corner has the same wires.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff_dir/ssu_$corner.spef
    read_spef $handoff_dir/ssu_$corner.spef

    # TIMING VIEW
    read_constraints $work_dir/ssu_model.sdc
    write_timing_model -library_name ssu_$corner -cell_name $design $handoff_dir/ssu_$corner.lib

    # REPORTS
    report_checks -path_delay min_max -format end -group_path_count 5 -digits 3 > $reports/views_slack_$corner.rpt
    report_clock_latency -digits 3 > $reports/views_latency_$corner.rpt
    report_clock_skew -digits 3 > $reports/views_skew_$corner.rpt
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
