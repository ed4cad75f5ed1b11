# sta -no_init -exit tests/clock/gated_probes.tcl, with SSU_NETLIST and SSU_PROBES set,
# and SSU_SPEF and SSU_CORNER (slow or fast) for a routed netlist
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] read_netlist.tcl]
if {[info exists ::env(SSU_SPEF)]} {
    read_spef $::env(SSU_SPEF)
}

# GATED PROBES
# The testbench probes one flop clock pin behind each kind of clock gate: of all
# pins of the kind, the one whose phase, timed from clk_hr, lies furthest from
# half the period. Before layout the flops of a gate share its output net, so
# only a cell between them sets one apart.
proc verilog_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { return $name }
    return "\\$name "
}

set gates [clock_gates]
if {![llength $gates]} {
    puts "PROBES: no clock gate in the netlist"
    exit 1
}
set probe_period 7.272
create_clock -name probe -period $probe_period [get_ports clk_hr]
set_propagated_clock [get_clocks probe]
set probes [dict create]
set gate_counts [dict create]
set pin_counts [dict create]
set faults 0
foreach gate $gates {
    set kind [clock_gate_kind $gate]
    lassign [gated_clock_pins $gate] sinks nested others
    foreach name $nested {
        puts "PROBES: gate $name behind gate $gate"
    }
    foreach name $others {
        puts "PROBES: clock of gate $gate reaches $name"
    }
    if {![llength $sinks]} {
        puts "PROBES: no flop behind gate $gate"
        incr faults
        continue
    }
    dict incr gate_counts $kind
    foreach pin [lsort -dictionary [lmap pin $sinks { get_full_name $pin }]] {
        dict incr pin_counts $kind
        set edges [late_edges [get_pins $pin] probe]
        if {![llength $edges]} {
            puts "PROBES: no clk_hr arrival at $pin"
            incr faults
            continue
        }
        lassign [clock_phases {*}$edges $probe_period] high low
        set spread [expr {$probe_period / 2 - min($high, $low)}]
        if {![dict exists $probes $kind] || $spread > [lindex [dict get $probes $kind] 0]} {
            dict set probes $kind [list $spread $gate $pin $high $low]
        }
    }
}
foreach kind $required_gate_kinds {
    if {![dict exists $gate_counts $kind]} {
        puts "PROBES: no gate of kind $kind ([gate_kind_label $kind]) in the netlist"
        incr faults
    }
}
dict for {kind count} $gate_counts {
    if {![dict exists $probes $kind]} {
        puts "PROBES: no flop to probe behind the gates of kind $kind"
        incr faults
    }
}
if {$faults} {
    exit 1
}

set include [open $::env(SSU_PROBES).svh w]
set list [open $::env(SSU_PROBES).txt w]
set wires {}
set names {}
set holds {}
dict for {kind probe} $probes {
    lassign $probe spread gate pin high low
    set label [gate_kind_label $kind]
    regexp {^(.*)/([^/]+)$} $pin -> instance port
    lappend wires "    dut.[verilog_name $instance].$port"
    lappend names "    \"$label $pin\""
    lappend holds "    force dut.[verilog_name $gate].int_fwire_test = 1'b1;"
    puts $list [join [list probe $kind $label $gate $pin [format %.4f $high] [format %.4f $low]] \t]
    set figures ""
    if {[info exists ::env(SSU_SPEF)]} {
        set figures ", high [format %.4f $high] ns and low [format %.4f $low] ns from clk_hr"
    }
    puts "PROBES: probe for $kind ($label): $pin behind $gate of [dict get $gate_counts $kind] gates and\
        [dict get $pin_counts $kind] flops$figures"
}
puts $include "localparam int GATED_PINS = [dict size $probes];"
puts $include "wire \[GATED_PINS-1:0\] gated_probe = {\n[join [lreverse $wires] ,\n]\n};"
puts $include "string gated_name \[GATED_PINS\] = '{\n[join $names ,\n]\n};"
# The bench sends no request, so most gates would stay closed. Each probed gate is
# held open through the input of the latch inside the cell's model, since a force
# on its SCE port could reach test_mode, and every other gate, through the port.
puts $include "initial begin\n[join $holds \n]\nend"
close $include
close $list
puts "PROBES: written $::env(SSU_PROBES).svh"
