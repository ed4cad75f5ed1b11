set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow
if {[info exists ::env(SSU_CORNER)]} {
    set corner $::env(SSU_CORNER)
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
source [file join [file dirname [info script]] .. level_settings.tcl]
read_liberty $kit/sg13g2_sram/lib/${macro_master}_$macro_corner.lib
read_verilog $::env(SSU_NETLIST)
link_design ssu
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_bx clk_hr clk_lr clk_scan}]

# TREE ROOTS
# The cells that the clock and reset trees start from, by the name of their load in
# ideal_tree.txt. The gated trees start at clock_gate_output.
set tree_roots {
    core_root_load_pf   u_scan_mux_core.u_drive
    bx_root_load_pf     u_scan_mux_bx.u_drive
    core_reset_load_pf  u_reset_sync_core.u_bypass
    bx_reset_load_pf    u_reset_sync_bx.u_bypass
}

proc output_pin {instance} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet $instance] -filter "direction == output"]
    if {[llength $pins] != 1} {
        puts "TREE: no single output pin on $instance"
        exit 1
    }
    return $pins
}

# pins and wire, the larger of rise and fall
proc net_load_pf {pin} {
    expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e12}
}

# PARASITICS
if {[info exists ::env(SSU_SPEF)]} {
    read_spef $::env(SSU_SPEF)
    return
}

# IDEAL TREES
# Before layout each tree is one net with hundreds of pins, which would put several
# ns on its driver. Its driver is given the load of the first tree stage instead,
# and its clock pins the slew of a leaf, as ideal_tree.txt has them from a routed
# layout at the slow corner. The nets stay whole, so the timer still follows the
# clocks through them, and the wires add no delay.
if {$corner ne "slow"} {
    puts "TREE: ideal_tree.txt holds figures of the slow corner, not of $corner"
    exit 1
}
set ideal_tree [dict create]
set channel [open [file join [file dirname [info script]] ideal_tree.txt]]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\w+)\s+([0-9]+\.[0-9]+)\s*$} $line -> name value]} {
        puts "TREE: unparsed line in ideal_tree.txt: $line"
        exit 1
    }
    dict set ideal_tree $name $value
}
close $channel
foreach name [list {*}[dict keys $tree_roots] gate_root_load_pf leaf_rise_slew_ns leaf_fall_slew_ns] {
    if {![dict exists $ideal_tree $name]} {
        puts "TREE: no $name in ideal_tree.txt"
        exit 1
    }
}

set ideal_nets {}
dict for {name instance} $tree_roots {
    lappend ideal_nets [list $name [output_pin $instance]]
}
set gate_roots [lmap gate [clock_gates] { clock_gate_output $gate }]
foreach driver $gate_roots {
    lappend ideal_nets [list gate_root_load_pf $driver]
}
set leaves {}
set gate_root_pins 0
# With -subtract_pin_load the net carries exactly the given load, its pins' own
# capacitance left out however many there are.
foreach entry $ideal_nets {
    lassign $entry name driver
    set net [get_nets -of_objects $driver]
    set_load -subtract_pin_load [dict get $ideal_tree $name] $net
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![string match *_reset_* $name]} {
        lappend leaves {*}$loads
    }
    if {$name eq "gate_root_load_pf"} {
        incr gate_root_pins [llength $loads]
    } else {
        puts "TREE: ideal net from [get_full_name $driver], [llength $loads] pins, [dict get $ideal_tree $name] pF"
    }
}
puts "TREE: ideal nets from [llength $gate_roots] gate roots such as [get_full_name [lindex $gate_roots 0]],\
    $gate_root_pins pins, [dict get $ideal_tree gate_root_load_pf] pF each"
set_assigned_transition -rise [dict get $ideal_tree leaf_rise_slew_ns] $leaves
set_assigned_transition -fall [dict get $ideal_tree leaf_fall_slew_ns] $leaves
puts "TREE: leaf slew [dict get $ideal_tree leaf_rise_slew_ns] ns rising and\
    [dict get $ideal_tree leaf_fall_slew_ns] ns falling at [llength $leaves] clock pins"
