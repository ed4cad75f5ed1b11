# sta -no_init -exit tests/clock/gated_probes.tcl, with SSU_NETLIST and SSU_PROBES set,
# and SSU_SPEF and SSU_CORNER (slow or fast) for a routed netlist
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] read_netlist.tcl]

# PROBES
# The testbench probes the core scan mux output and the worst clock pin of each
# group: the flops behind each kind of clock gate, the core flops behind no gate
# and the macros' read clocks. The worst pin has the shortest phase, timed from
# clk_hr and rounded to 0.1 ps, and the first name among pins that tie. Before
# layout the pins of one tree net tie, unless a cell stands between.
proc verilog_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { return $name }
    return "\\$name "
}

set probe_period 7.272
create_clock -name probe -period $probe_period [get_ports clk_hr]
set_propagated_clock [get_clocks probe]
set faults 0

# high and low phase, or nothing without a single rise and fall from clk_hr
proc pin_phases {pin} {
    set edges [late_edges [get_pins $pin] probe]
    if {![llength $edges]} {
        puts "PROBES: no clk_hr arrival at $pin"
        incr ::faults
        return {}
    }
    clock_phases {*}$edges $::probe_period
}

# {pin high low} of the worst pin, or nothing
proc worst_pin {pins} {
    set rows {}
    foreach pin [lsort -dictionary $pins] {
        set phases [pin_phases $pin]
        if {[llength $phases]} {
            lappend rows [list $pin [format %.4f [tcl::mathfunc::min {*}$phases]] {*}$phases]
        }
    }
    if {![llength $rows]} { return {} }
    lassign [lindex [lsort -real -index 1 $rows] 0] pin shortest high low
    list $pin $high $low
}

# Each probe: kind, label, gate or -, pin, high, low and what it was chosen from
set probes {}
proc add_probe {kind label gate chosen from} {
    if {![llength $chosen]} {
        puts "PROBES: no pin to probe for $label"
        incr ::faults
        return
    }
    lassign $chosen pin high low
    lappend ::probes [list $kind $label $gate $pin $high $low]
    set behind [expr {$gate eq "-" ? "" : " behind $gate from [get_full_name [clock_gate_output $gate]]"}]
    puts "PROBES: probe for $kind ($label): $pin$behind of $from,\
        high [format %.4f $high] ns and low [format %.4f $low] ns from clk_hr"
}

# SCAN MUX OUTPUT
set core_root [get_full_name [output_pin u_scan_mux_core.u_drive]]
set phases [pin_phases $core_root]
add_probe root "scan mux output" - [expr {[llength $phases] ? [list $core_root {*}$phases] : {}}] "the core tree"

# GATED FLOPS
set gates [clock_gates]
if {![llength $gates]} {
    puts "PROBES: no clock gate in the netlist"
    exit 1
}
set kind_pins [dict create]
set kind_gates [dict create]
set gate_of [dict create]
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
    dict incr kind_gates $kind
    foreach pin $sinks {
        set name [get_full_name $pin]
        dict lappend kind_pins $kind $name
        dict set gate_of $name $gate
    }
}
foreach kind $required_gate_kinds {
    if {![dict exists $kind_gates $kind]} {
        puts "PROBES: no gate of kind $kind ([gate_kind_label $kind]) in the netlist"
        incr faults
    }
}
dict for {kind pins} $kind_pins {
    set chosen [worst_pin $pins]
    set gate [expr {[llength $chosen] ? [dict get $gate_of [lindex $chosen 0]] : "-"}]
    add_probe $kind [gate_kind_label $kind] $gate $chosen \
        "[dict get $kind_gates $kind] gates and [llength $pins] flops"
}

# UNGATED FLOPS AND MACROS
# Everything that the core tree reaches before a gate. Spare flops hold no state.
lassign [trace_clock $core_root 1] sinks stops others
foreach name $others {
    puts "PROBES: core clock reaches $name"
}
set ungated {}
set macros {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} {
        if {[get_property $pin lib_pin_name] eq "B_CLK"
            && [regexp {^g_bank\[[0-9]+\]\.u_bank\.u_sram_(low|high)\.u_macro$} [get_full_name $cell]]} {
            lappend macros $name
        } else {
            puts "PROBES: core clock reaches macro pin $name"
            incr faults
        }
    } elseif {![string match spare_* [get_full_name $cell]]} {
        lappend ungated $name
    }
}
add_probe ungated "ungated register" - [worst_pin $ungated] "[llength $ungated] registers"
if {[llength $macros] != 8} {
    puts "PROBES: [llength $macros] macro read clocks on the core tree, not 8"
    incr faults
}
add_probe macro "macro read clock" - [worst_pin $macros] "[llength $macros] macros"
if {$faults} {
    exit 1
}

# INCLUDE
set include [open $::env(SSU_PROBES).svh w]
set list [open $::env(SSU_PROBES).txt w]
set wires {}
set names {}
set holds {}
foreach probe $probes {
    lassign $probe kind label gate pin high low
    regexp {^(.*)/([^/]+)$} $pin -> instance port
    lappend wires "    dut.[verilog_name $instance].$port"
    lappend names "    \"$label $pin\""
    if {$gate ne "-"} {
        lappend holds "    force dut.[verilog_name $gate].int_fwire_test = 1'b1;"
    }
    puts $list [join [list probe $kind $label $gate $pin [format %.4f $high] [format %.4f $low]] \t]
}
puts $include "localparam int PINS = [llength $probes];"
puts $include "wire \[PINS-1:0\] probe = {\n[join [lreverse $wires] ,\n]\n};"
puts $include "string probe_name \[PINS\] = '{\n[join $names ,\n]\n};"
# The bench sends no request, so most gates would stay closed. Each probed gate is
# held open through the input of the latch inside the cell's model, since a force
# on its SCE port could reach test_mode, and every other gate, through the port.
puts $include "initial begin\n[join $holds \n]\nend"
close $include
close $list
puts "PROBES: written $::env(SSU_PROBES).svh"
