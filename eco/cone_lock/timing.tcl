set ::clock_tree_built 1
set from_db $::env(SSU_BUILD)/final.odb
source flow/load.tcl
set reports $build_dir/reports
set block [ord::get_db_block]

# MODES, CORNERS AND WIRES
source flow/timing.tcl
load_scenes
set scenes [lmap scene [get_scenes] { get_name $scene }]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/cone_lock_timing.spef
read_spef $build_dir/cone_lock_timing.spef

# LOCK PATHS
# The lock flop is the one that the change report names; its chain neighbours are
# the registers on either side of it in the revision's chain file.
set lock_name ""
set channel [open $reports/cone_lock.rpt]
foreach line [split [read $channel] "\n"] {
    regexp {^cell lock_flop (\S+) } $line -> lock_name
    regexp {^chain \d+: (\S+) -> \S+ -> (\S+),} $line -> before_name after_name
}
close $channel
if {$lock_name eq "" || ![info exists before_name]} {
    error "cone lock timing: $reports/cone_lock.rpt names no lock flop or chain link"
}
set lock [get_cells $lock_name]
set before [get_cells [string map {\\ {}} $before_name]]
set after [get_cells [string map {\\ {}} $after_name]]

proc path_slack {side scene args} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene {*}$args -format slack_only -digits 3
    }
    set slacks [regexp -all -inline -- {-?\d+\.\d+} $text]
    if {![llength $slacks]} {
        return "none"
    }
    format %.3f [tcl::mathfunc::min {*}$slacks]
}

set paths [list \
    "load path into the lock flop (D)" [list -to [get_pins $lock_name/D]] \
    "lock flop to the cone entries" [list -from $lock -through [get_nets u_pkt_rx.cone_write]] \
    "chain link into the lock flop (SCD)" [list -from $before -to [get_pins $lock_name/SCD]] \
    "chain link out of the lock flop" [list -from $lock -to [get_pins [$after getName]/SCD]] \
    "lock flop reset (recovery, removal)" [list -to [get_pins $lock_name/RESET_B]] \
]

set channel [open $reports/cone_lock_timing.rpt w]
puts $channel [format "%-38s %-10s %8s %8s" path scene setup hold]
foreach {label arguments} $paths {
    foreach scene $scenes {
        puts $channel [format "%-38s %-10s %8s %8s" $label $scene \
            [path_slack max $scene {*}$arguments] [path_slack min $scene {*}$arguments]]
    }
}
puts $channel ""
puts $channel [format "%-10s %9s %9s" scene setup_wns hold_wns]
foreach scene $scenes {
    puts $channel [format "%-10s %9.3f %9.3f" $scene [worst_slack $scene max] [worst_slack $scene min]]
}
close $channel
puts [string trim [read [open $reports/cone_lock_timing.rpt]]]

foreach scene {hr_fast shift_fast} {
    report_checks -path_delay min -scenes $scene -through [get_pins $lock_name/*] -group_path_count 6 \
        -fields {slew capacitance fanout} -digits 3 > $reports/cone_lock_hold_$scene.rpt
}
report_checks -path_delay max -scenes hr_slow -through [get_pins $lock_name/*] -group_path_count 6 \
    -fields {slew capacitance fanout} -digits 3 > $reports/cone_lock_setup_hr_slow.rpt
