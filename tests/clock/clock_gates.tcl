# CLOCK GATES
# Every sg13g2_slgcp_1 whose instance name holds u_clk_gate. The two gates of
# the clock mux select the core clock and gate no registers.
proc clock_gates {} {
    set found {}
    foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
        set name [get_full_name $cell]
        if {[string match u_clk_mux.* $name] || ![string match *u_clk_gate* $name]} continue
        lappend found $name
    }
    lsort -dictionary $found
}

# The pin that drives a gate's registers: the output of the root buffer at the end
# of the wrapper's output stage, where the wrapper has one, else the gate's own output.
proc clock_gate_output {gate} {
    set pin [get_pins $gate/GCLK]
    set prefix [regsub {u_cell$} $gate {}]
    while 1 {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] != 1} break
        set cell [get_cells -of_objects $loads]
        if {[string first ${prefix}g_stage. [get_full_name $cell]] != 0} break
        set pin [get_pins -of_objects $cell -filter "direction == output"]
    }
    return $pin
}

# The instance name without its indices and without the wrapper's cell.
proc clock_gate_kind {gate} {
    regsub {\.u_cell$} [regsub -all {\[[0-9]+\]} $gate {}] {}
}

# KINDS
# The kinds that the design must hold, each with a short name and a label, are
# read from gate_kinds.txt. CLOCK_GATE_KINDS, a list of kinds, stands in for that
# list when a layout of an earlier revision is measured.
set gate_kind_labels [dict create]
set gate_kind_names [dict create]
set channel [open [file join [file dirname [info script]] gate_kinds.txt]]
foreach line [split [read $channel] \n] {
    if {[llength $line] >= 3} {
        dict set gate_kind_names [lindex $line 0] [lindex $line 1]
        dict set gate_kind_labels [lindex $line 0] [join [lrange $line 2 end]]
    } elseif {[llength $line]} {
        error "gate_kinds.txt: unparsed line '$line'"
    }
}
close $channel
set required_gate_kinds [dict keys $gate_kind_labels]
if {[info exists ::env(CLOCK_GATE_KINDS)]} {
    set required_gate_kinds $::env(CLOCK_GATE_KINDS)
}

proc gate_kind_label {kind} {
    expr {[dict exists $::gate_kind_labels $kind] ? [dict get $::gate_kind_labels $kind] : "other"}
}

proc gate_kind_name {kind} {
    expr {[dict exists $::gate_kind_names $kind] ? [dict get $::gate_kind_names $kind] : "other"}
}

proc is_sequential {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} { return 1 }
    }
    return 0
}

# CLOCK TRACE
# The register clock pins that a clock pin drives through buffers, inverters and,
# unless stop_at_gates is set, clock gates. A sequential cell reached on any other
# pin ends the trace there. Returns the register clock pins, the gates reached,
# the other sequential pins, the output pins passed, the register clock pins
# behind a gate of registers (u_clk_gate) and the gates' pins that were reached.
proc trace_clock {root stop_at_gates} {
    set sinks {}
    set gates {}
    set others {}
    set drivers {}
    set gated {}
    set gate_pins {}
    set visited [dict create]
    set front [list [list [get_pins $root] 0]]
    while {[llength $front]} {
        lassign [lindex $front end] driver behind_gate
        set front [lrange $front 0 end-1]
        lappend drivers $driver
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $visited $name]} continue
            dict set visited $name 1
            set instance [get_cells -of_objects $load]
            if {[get_property $load is_register_clock]} {
                lappend sinks $load
                if {$behind_gate} { lappend gated $load }
                continue
            }
            set next $behind_gate
            if {[get_property $instance ref_name] eq "sg13g2_slgcp_1"} {
                lappend gates [get_full_name $instance]
                lappend gate_pins $load
                if {$stop_at_gates} continue
                if {[string match *u_clk_gate* [get_full_name $instance]]} { set next 1 }
            } elseif {[is_sequential $instance]} {
                lappend others $name
                continue
            }
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                lappend front [list $output $next]
            }
        }
    }
    list $sinks $gates $others $drivers $gated $gate_pins
}

# The pins behind a gate, and the gates behind it apart
proc gated_clock_pins {gate} {
    trace_clock $gate/GCLK 1
}

# LATE EDGES
# The late arrival of the rise and of the fall at a pin from the named clock,
# in ns from the start of its period, with the time of the source edge included,
# or nothing unless exactly one of each is found.
proc late_edges {pin clock} {
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    set rises {}
    set falls {}
    foreach line [split $text \n] {
        if {![regexp {^\s*\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)} $line -> source rise_early rise_late fall_early fall_late]} continue
        if {$source ne $clock} continue
        if {[string is double -strict $rise_late]} { lappend rises $rise_late }
        if {[string is double -strict $fall_late]} { lappend falls $fall_late }
    }
    if {[llength $rises] != 1 || [llength $falls] != 1} { return {} }
    list [lindex $rises 0] [lindex $falls 0]
}

# PHASES
# The high phase runs from the rise at the pin to the next fall there. Both
# arrivals hold their source edge, so high = fall - rise = T/2 + fall latency -
# rise latency, taken modulo the period, and low = T - high = T/2 + latency of
# the next rise - fall latency.
proc clock_phases {rise fall period} {
    set high [expr {fmod($fall - $rise, $period)}]
    if {$high < 0} { set high [expr {$high + $period}] }
    list $high [expr {$period - $high}]
}

# CLOCK PATH
# The cells between the clock port and a pin, port first, as pairs of input and
# output pin. At each cell the path goes back through the one input pin that
# carries the clock, and none or more than one is an error.
proc clock_path {pin clock} {
    set path {}
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "clock path: [get_full_name $pin] is on no net"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set port [get_ports -quiet -of_objects $net]
            if {[llength $port] != 1 || [get_full_name $port] ne $clock} {
                error "clock path: the path to [get_full_name $pin] starts at no port of $clock"
            }
            return $path
        }
        set cell [get_cells -of_objects $driver]
        set inputs {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set names [lmap each [get_property $input clocks] { get_name $each }]
            if {$clock in $names} { lappend inputs $input }
        }
        if {[llength $inputs] != 1} {
            error "clock path: [llength $inputs] clock inputs at [get_full_name $cell]"
        }
        set path [linsert $path 0 [list [lindex $inputs 0] $driver]]
        if {[llength $path] > 200} {
            error "clock path: no port within 200 cells of [get_full_name $pin]"
        }
        set pin [lindex $inputs 0]
    }
}

# The total capacitance of a net, pins and wire, the larger where rise and fall differ
proc net_load {net} {
    sta::with_output_to_variable text [list report_net -digits 6 [get_full_name $net]]
    set number {[0-9.]+(?:e[-+]?[0-9]+)?}
    if {![regexp "Total capacitance:\\s*($number)(?:-($number))?" $text -> low high]} {
        error "net load: no total capacitance for net [get_full_name $net]"
    }
    expr {$high eq "" ? $low : max($low, $high)}
}
