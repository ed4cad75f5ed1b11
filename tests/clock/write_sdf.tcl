# sta -no_init -exit tests/clock/write_sdf.tcl, with SSU_NETLIST and SSU_SDF set, and
# SSU_SPEF, SSU_CORNER (slow or fast) and SSU_TREE for a routed netlist
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] read_netlist.tcl]

# INPUT DRIVERS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_bx_n rst_core_n test_mode scan_en pkt_valid pkt_data[*] frm_ready}]
set_load 0.020 [all_outputs]

# TREE FIGURES
# The figures that the synthesized run gives its ideal trees, read off this layout
# in the format of ideal_tree.txt: the load on each tree root, the largest load
# behind a clock gate, and the slews at the leaf of the core tree that has the
# slowest edge.
if {[info exists ::env(SSU_SPEF)] && [info exists ::env(SSU_TREE)]} {
    set figures [dict create]
    dict for {name instance} $tree_roots {
        dict set figures $name [net_load_pf [output_pin $instance]]
    }
    set gate_loads {}
    foreach gate [clock_gates] {
        set driver [clock_gate_output $gate]
        lappend gate_loads [list [get_full_name $driver] [net_load_pf $driver]]
    }
    lassign [lindex [lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $gate_loads]] 0] gate_root load
    dict set figures gate_root_load_pf $load

    lassign [trace_clock [output_pin u_scan_mux_core.u_drive] 0] sinks gates
    set leaves {}
    foreach pin [concat $sinks [lmap gate $gates { get_pins $gate/CLK }]] {
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        lappend leaves [list [get_full_name $pin] [expr {max($rise, $fall)}] $rise $fall]
    }
    lassign [lindex [lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $leaves]] 0] leaf slowest rise fall
    dict set figures leaf_rise_slew_ns $rise
    dict set figures leaf_fall_slew_ns $fall

    set channel [open $::env(SSU_TREE) w]
    puts $channel "# [file tail $::env(SSU_NETLIST)] with [file tail $::env(SSU_SPEF)] at the $corner corner\
        (largest gate root load at $gate_root, slowest leaf at $leaf)"
    dict for {name value} $figures {
        puts $channel "$name [format %.5f $value]"
        puts "TREE: $name [format %.5f $value]"
    }
    close $channel
    puts "TREE: largest gate root load at $gate_root, slowest leaf $leaf of [llength $leaves] core clock pins"
}

write_sdf -divider . -digits 4 $::env(SSU_SDF)
if {[info exists ::env(SSU_SPEF)]} {
    puts "SDF: written $::env(SSU_SDF) at the $corner corner with [file tail $::env(SSU_SPEF)]"
} else {
    puts "SDF: written $::env(SSU_SDF) with ideal trees"
}
