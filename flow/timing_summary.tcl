source flow/settings.tcl
source flow/checks.tcl
if {[info exists ::env(SSU_THREADS)]} {
    set thread_count $::env(SSU_THREADS)
}
set_thread_count $thread_count
set corner $::env(SSU_CORNER)
set out_dir $build_dir/views/summary_$corner
file delete -force $out_dir
file mkdir $out_dir

# LAYOUT, LIBRARIES AND WIRES
set corner_libs [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${macro_master}_slow_1p08V_125C] \
    typ  [list sg13g2_stdcell_typ_1p20V_25C ${macro_master}_typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${macro_master}_fast_1p32V_m55C]]
lassign [dict get $corner_libs $corner] cell_lib macro_lib
read_db $build_dir/final.odb
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_sram/lib/$macro_lib.lib

# MODES
# The parasitics are read once every scene exists, since a scene defined later
# has no wires, and ahead of the constraints, whose port budgets follow the clock
# arrivals.
foreach mode {hr lr shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [list $cell_lib $macro_lib]
}
set spef_file $build_dir/handoff/ssu_$corner.spef
read_spef $spef_file
set ::clock_tree_built 1
foreach mode {hr lr shift} {
    set_mode $mode
    read_constraints constraints/ssu_$mode.sdc
}

# SESSION
set channel [open $out_dir/session.txt w]
puts $channel "corner $corner"
puts $channel "libraries $cell_lib $macro_lib"
puts $channel "parasitics $spef_file"
puts $channel "layout $build_dir/final.odb"
foreach mode {hr lr shift} {
    set_mode $mode
    foreach clock [all_clocks] {
        puts $channel "clock $mode [get_name $clock] [get_property $clock period]"
    }
}
close $channel

# PORT GROUPS
set port_groups {
    stubs           in  {stub_in[*] stub_bc0}
    hit_bus_in      in  {hit_in[*]}
    hit_bus_out     out {hit_out[*]}
    packets         in  {pkt_data[*] pkt_valid}
    framer_ready    in  {frm_ready}
    packet_ready    out {pkt_ready}
    framer_data     out {frm_data[*] frm_valid}
    scan_in_bx      in  {scan_in[0] scan_in[1]}
    scan_out_bx     out {scan_out[0] scan_out[1]}
    scan_in_core    in  {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    scan_out_core   out {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    resets          in  {rst_bx_n rst_core_n}
}
set channel [open $out_dir/port_groups.txt w]
foreach {group direction patterns} $port_groups {
    puts $channel "$group $direction $patterns"
}
close $channel

# REGISTER CLOCK PIN
proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

foreach mode {hr lr shift} {
    set scene ${mode}_$corner
    set_mode $mode

    # SLACK AND PATH GROUPS
    report_checks -path_delay max -scenes $scene -format json -digits 4 > $out_dir/${mode}_groups_max.json
    report_checks -path_delay min -scenes $scene -format json -digits 4 > $out_dir/${mode}_groups_min.json
    report_checks -path_delay max -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -format json -digits 4 > $out_dir/${mode}_violations_max.json

    # PORT PATHS
    foreach {group direction patterns} $port_groups {
        set ports [get_ports $patterns]
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach delay {max min} {
            report_checks -path_delay $delay -scenes $scene $side $ports -format full -digits 4 \
                > $out_dir/${mode}_port_${group}_$delay.rpt
        }
    }

    # LATENCY AT THE CORE PORT REGISTERS
    if {$mode eq "shift"} continue
    set registers {}
    foreach pin [get_fanin -to [get_ports {frm_data[*] frm_valid pkt_ready}] -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend registers $pin
        }
    }
    foreach pin [get_fanout -from [get_ports {frm_ready pkt_data[*] pkt_valid}] -endpoints_only] {
        set clock [clock_pin [get_cells -of_objects $pin]]
        if {$clock ne ""} {
            lappend registers $clock
        }
    }
    set channel [open $out_dir/${mode}_latency.txt w]
    foreach pin [lsort -unique $registers] {
        with_output_to_variable arrivals { report_arrival -scene $scene -digits 4 $pin }
        foreach line [split $arrivals \n] {
            if {[regexp {^\s*\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
                puts $channel "[get_full_name $pin] $clock $early $late"
            }
        }
    }
    close $channel
}
