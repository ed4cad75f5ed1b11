# CORE TREE LATENCY
# Sourced by the clock tree stage after the build, with the procedures of
# clock_duty.tcl. The builder balances the branches behind the register gates
# without the delay of the gates' output stage, so the registers behind the gates
# come about 0.4 ns later than the rest of the core tree at the slow corner. Each
# branch that leads only to ungated registers and macros, and each group of such
# pins on a net that also feeds gates, therefore gets a short chain of small
# buffers at its start, until its middle latency reaches that of the gated
# registers. A sg13g2_buf_2 at its light load shifts the high phase by 1 to 3 ps.
set latency_cell sg13g2_buf_2
set latency_max_cells 4

proc latency_rise {pin} {
    set edges [duty_edges $pin]
    if {$edges eq ""} {
        error "clock latency: no rise of $::duty_clock at [get_full_name $pin]"
    }
    lindex $edges 0
}

proc latency_middle {pins} {
    set values [lsort -real [lmap pin $pins { latency_rise $pin }]]
    lindex $values [expr {[llength $values] / 2}]
}

# Buffers put one after another ahead of the load pins until their middle latency
# comes within half a buffer of the target. Returns the number of buffers.
proc latency_chain {load_pins target} {
    set count 0
    set step ""
    while {$count < $::latency_max_cells} {
        set before [latency_middle $load_pins]
        if {$step ne "" && $before > $target - $step / 2.0} break
        if {$step eq "" && $before > $target - 0.05} break
        set buffer [insert_buffer -buffer_cell $::latency_cell -load_pins $load_pins \
            -buffer_name clkbuf_latency -net_name clknet_latency]
        estimate_parasitics -placement
        set step [expr {[latency_middle $load_pins] - $before}]
        incr count
        if {$step <= 0} {
            error "clock latency: a buffer ahead of [get_full_name [lindex $load_pins 0]] added no delay"
        }
    }
    return $count
}

# The earliest and latest rise of the core clock at each kind of sink.
proc latency_report {label} {
    lassign [duty_tree] sinks cells
    set figures [dict create]
    foreach sink $sinks {
        lassign $sink kind pin
        set figures [sink_extremes $figures $kind $pin [latency_rise $pin]]
    }
    foreach group {ungated gated gate macro all} {
        if {![dict exists $figures $group]} continue
        lassign [dict get $figures $group] count low low_pin high high_pin
        puts [format "clock latency: %s %-7s %5d pins, earliest %.3f ns (%s), latest %.3f ns (%s)" \
            $label $group $count $low $low_pin $high $high_pin]
    }
}

proc trim_latency {} {
    lassign [duty_tree] sinks cells
    set kind_of [dict create]
    set pins_of_net [dict create]
    set gated {}
    foreach sink $sinks {
        lassign $sink kind pin
        dict set kind_of [get_full_name $pin] $kind
        dict lappend pins_of_net [get_full_name [get_nets -of_objects $pin]] $pin
        if {$kind eq "gated"} { lappend gated $pin }
    }
    set below [duty_below $cells $pins_of_net]
    set target [latency_middle $gated]
    puts [format "clock latency: registers behind gates at %.3f ns (middle)" $target]

    # With a read-clock lead the read clock pass times the read clocks and the
    # read-data registers.
    set trim_kinds [expr {$::read_clock_lead > 0 ? {ungated} : {ungated macro}}]
    set read_pins [dict create]
    if {$::read_clock_lead > 0} {
        foreach macro [read_macros] {
            foreach pin [read_registers $macro] {
                dict set read_pins [get_full_name $pin] 1
            }
        }
    }
    set trimmed [dict create]
    set branches 0
    set groups 0
    set added 0
    foreach name $cells {
        set instance [get_cells $name]
        set input [get_pins $name/[expr {[get_property $instance ref_name] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {$driver ne "" && [dict exists $trimmed [get_full_name [get_cells -of_objects $driver]]]} {
            dict set trimmed $name 1
            continue
        }
        set pins [dict get $below $name]
        set kinds [lsort -unique [lmap pin $pins { dict get $kind_of [get_full_name $pin] }]]
        if {$::read_clock_lead > 0} {
            set read_count [llength [lsearch -all -inline [lmap pin $pins { dict exists $read_pins [get_full_name $pin] }] 1]]
            set macro_count [llength [lsearch -all -inline [lmap pin $pins { dict get $kind_of [get_full_name $pin] }] macro]]
            if {[llength $pins] && $read_count + $macro_count == [llength $pins]} {
                dict set trimmed $name 1
                continue
            }
            if {$read_count} continue
        }
        if {[llength $pins] && [llength [lsearch -all -inline -not -regexp $kinds {^(ungated|macro)$}]] == 0
                && [string match clkbuf_* $name]} {
            # A branch of ungated pins only
            dict set trimmed $name 1
            # A level whose trim measures at the registers trims the branch with
            # inverter pairs until its registers' middle reaches the target.
            if {$::latency_trim_at eq "registers"} {
                set count [read_chain [list $input] $target $pins]
            } else {
                set count [latency_chain $input $target]
            }
            incr added $count
            if {$count} { incr branches }
            continue
        }

        # Ungated pins on a net that also feeds gates
        set output [get_pins -of_objects $instance -filter "direction == output"]
        set loose {}
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set load_name [get_full_name $load]
            if {[dict exists $kind_of $load_name] && [dict get $kind_of $load_name] in $trim_kinds} {
                lappend loose $load
            }
        }
        if {[llength $loose] && [llength $loose] < [llength [get_pins -of_objects [get_nets -of_objects $output] \
                -filter "direction == input"]]} {
            if {$::latency_trim_at eq "registers"} {
                set count [read_chain $loose $target]
            } else {
                set count [latency_chain $loose $target]
            }
            incr added $count
            if {$count} { incr groups }
        }
    }
    puts "clock latency: $added buffers ahead of $branches ungated branches and $groups groups of ungated pins"
    return $added
}
