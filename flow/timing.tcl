# MODES AND CORNERS
# Every mode at the slow and the fast corner, each in a scene of its own.
proc load_scenes {} {
    global kit macro_master slow_libs timing_mode
    set fast_libs [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib]
    foreach lib $fast_libs {
        read_liberty $lib
    }
    foreach mode {hr lr shift} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
        read_constraints constraints/ssu_$mode.sdc
    }
    set_mode $timing_mode
}

# WORST AND TOTAL SLACK
proc worst_slack {scene side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -group_path_count 1 -format slack_only -digits 3
    }
    set slacks [regexp -all -inline -- {-?\d+\.\d+} $text]
    if {![llength $slacks]} {
        error "no $side paths in scene $scene"
    }
    tcl::mathfunc::min {*}$slacks
}

proc negative_sum {scene side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -group_path_count 100000 -format end -slack_max 0 -digits 4
    }
    set total 0.0
    foreach {line slack} [regexp -all -inline -line {\s(-\d+\.\d+) \(VIOLATED\)} $text] {
        set total [expr {$total + $slack}]
    }
    return $total
}
