source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
set views_dir $build_dir/views
file mkdir $views_dir

# Each corner's views come from a session of its own, since with several corners
# loaded the fast view takes clock-to-output times of the slow one.
set view $::env(SSU_VIEW)
set corner_libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
set corner [expr {$view eq "constraints" ? "slow" : $view}]
lassign [dict get $corner_libs $corner] cell_lib macro_corner

read_db $build_dir/final.odb
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_sram/lib/${macro_master}_$macro_corner.lib
set ::clock_tree_built 1

if {$view eq "constraints"} {
    # CONSTRAINTS BY MODE
    # The written files hold the port budgets against this layout's clock arrivals,
    # which are taken from the extracted wires.
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set libs [list $cell_lib ${macro_master}_$macro_corner]
    foreach mode {hr lr shift} {
        set_mode $mode
        define_scene ${mode}_$corner -mode $mode -liberty $libs
        read_constraints constraints/ssu_$mode.sdc
    }
    foreach mode {hr lr shift} {
        write_sdc -mode $mode $views_dir/ssu_$mode.sdc
    }

    # The timing views are made from the main mode without drivers on the ports, which
    # the written file gives by the slow library's name and which would enter every arc.
    set source [open $views_dir/ssu_$timing_mode.sdc]
    set target [open $views_dir/ssu_model.sdc w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell *" $line]} {
            puts $target $line
        }
    }
    close $source
    close $target

    # ABSTRACT AND NETLIST
    write_abstract_lef $views_dir/ssu.lef
    file copy -force $build_dir/final/ssu.v $views_dir/ssu.v
} else {
    # PARASITICS
    # The kit's flow gives one set of extraction rules, so every corner has the same wires.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views_dir/ssu_$corner.spef
    read_spef $views_dir/ssu_$corner.spef

    # TIMING VIEW
    read_constraints $views_dir/ssu_model.sdc
    write_timing_model -library_name ssu_$corner -cell_name $design $views_dir/ssu_$corner.lib

    # REPORTS
    set reports $build_dir/reports
    report_checks -path_delay min_max -format end -group_path_count 5 -digits 3 > $reports/views_slack_$corner.rpt
    report_clock_latency -digits 3 > $reports/views_latency_$corner.rpt
    report_clock_skew -digits 3 > $reports/views_skew_$corner.rpt
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
