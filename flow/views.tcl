source flow/settings.tcl
source flow/checks.tcl
if {[info exists ::env(SSU_THREADS)]} {
    set thread_count $::env(SSU_THREADS)
}
set_thread_count $thread_count
set handoff_dir $build_dir/handoff
set work_dir $build_dir/views
file mkdir $handoff_dir $work_dir

set view $::env(SSU_VIEW)
set modes {hr lr shift}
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
    foreach mode $modes {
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
    foreach mode $modes {
        set_mode $mode
        read_constraints constraints/ssu_$mode.sdc
    }
    foreach mode $modes {
        write_sdc -mode $mode $handoff_dir/ssu_$mode.sdc
    }

    # MODEL CONSTRAINTS
    # Each mode's timing views are made from its hand-off constraints without drivers
    # on the ports, since write_timing_model counts the port's driving cell into every arc.
    foreach mode $modes {
        set source [open $handoff_dir/ssu_$mode.sdc]
        set target [open $work_dir/ssu_model_$mode.sdc w]
        foreach line [split [read $source] \n] {
            if {![string match "set_driving_cell *" $line]} {
                puts $target $line
            }
        }
        close $source
        close $target
    }

    # ABSTRACT AND NETLISTS
    # The physical netlist keeps every instance with its supply pins, fill included.
    write_abstract_lef $handoff_dir/ssu.lef
    write_verilog -include_pwr_gnd $handoff_dir/ssu_physical.v
} elseif {$view eq "parasitics"} {
    # PARASITICS
    # The kit's flow gives one set of extraction rules, so every corner has the same
    # wires. The extraction runs with the corner's libraries loaded, and its figures
    # differ in the last digits from one corner to the next.
    set corner $::env(SSU_CORNER)
    lassign [dict get $corner_libs $corner] cell_lib macro_lib
    read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
    read_liberty $kit/sg13g2_sram/lib/$macro_lib.lib
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff_dir/ssu_$corner.spef
} elseif {$view eq "timing"} {
    # TIMING VIEW
    # One corner and one mode in each session: with several corners loaded, the fast
    # view would take the slow corner's clock-to-output times.
    set corner $::env(SSU_CORNER)
    set mode $::env(SSU_MODE)
    set name ssu_${mode}_$corner
    lassign [dict get $corner_libs $corner] cell_lib macro_lib
    read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
    read_liberty $kit/sg13g2_sram/lib/$macro_lib.lib
    read_spef $handoff_dir/ssu_$corner.spef
    read_constraints $work_dir/ssu_model_$mode.sdc
    write_timing_model -library_name $name -cell_name $design $handoff_dir/$name.lib

    # REPORTS
    report_checks -path_delay min_max -format end -group_path_count 5 -digits 3 > $work_dir/${name}_slack.rpt
    report_clock_latency -digits 3 > $work_dir/${name}_latency.rpt
    report_clock_skew -digits 3 > $work_dir/${name}_skew.rpt
    report_worst_slack -max
    report_worst_slack -min
    report_tns
} else {
    error "views: unknown view $view"
}
