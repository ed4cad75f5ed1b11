# sta -no_init -exit tests/clock/write_sdf.tcl, with SSU_NETLIST and SSU_SDF set, and
# SSU_SPEF and SSU_CORNER (slow or fast) for a routed netlist
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] read_netlist.tcl]

# INPUT DRIVERS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_bx_n rst_core_n test_mode scan_en pkt_valid pkt_data[*] frm_ready}]
set_load 0.020 [all_outputs]

# ROUTED NETLIST
# The built trees and the extracted wires give the delays as they are.
if {[info exists ::env(SSU_SPEF)]} {
    read_spef $::env(SSU_SPEF)
    write_sdf -divider . -digits 4 $::env(SSU_SDF)
    puts "SDF: written $::env(SSU_SDF) at the $corner corner with [file tail $::env(SSU_SPEF)]"
    exit 0
}

# IDEAL NETWORKS
# Before layout the clock and reset trees are single nets with thousands of pins,
# which would put 6 to 20 ns on their drivers. Each such net, and the net that
# every clock gate's output stage drives, is cut from its pins here and given the
# load of a tree root instead, as the tree that layout builds will present. The
# simulation itself runs on the whole netlist.
set root_load 0.030
set tree_drivers {}
foreach pattern {u_scan_mux_core.u_drive/Y u_scan_mux_bx.u_drive/Y
                 u_reset_sync_core.u_bypass/X u_reset_sync_bx.u_bypass/X} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        puts "SDF: no pin matches $pattern"
        exit 1
    }
    lappend tree_drivers {*}$pins
}
set gates [clock_gates]
if {![llength $gates]} {
    puts "SDF: no clock gate in the netlist"
    exit 1
}
foreach gate $gates {
    lappend tree_drivers [clock_gate_output $gate]
}
foreach driver $tree_drivers {
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    foreach load $loads {
        disconnect_pin $net $load
    }
    set_load $root_load $net
    puts "SDF: ideal net [get_full_name $net] from [get_full_name $driver], [llength $loads] pins"
}

write_sdf -divider . -digits 4 $::env(SSU_SDF)
puts "SDF: written $::env(SSU_SDF)"
