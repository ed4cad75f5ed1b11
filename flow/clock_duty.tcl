# CORE CLOCK DUTY CYCLE
# Sourced by the clock tree stage once the trees are built. Every cell of the core
# tree shifts the high phase at the pins behind it by its fall delay minus its rise
# delay, and the shifts add up along each path. Buffers whose asymmetry is large at
# their load are replaced, and the spread of the high phase over every core clock
# pin is measured at hr slow. The stage stops when the spread is over the limit.
set duty_root u_scan_mux_core.u_drive/Y
set duty_scene hr_slow
set duty_clock clk_hr
set duty_light_load 0.020          ;# pF, below which a tree buffer becomes duty_light_cell
set duty_light_cell sg13g2_buf_2
set duty_trunk_cell sg13g2_buf_8
set duty_max_spread 0.030          ;# ns, over every core clock pin at hr slow

# Late rise and fall at a pin from the duty clock's rising edge, or nothing where
# the timer gives no single pair.
proc duty_edges {pin} {
    sta::with_output_to_variable text [list report_arrival -scene $::duty_scene -digits 6 $pin]
    set rises {}
    set falls {}
    foreach line [split $text \n] {
        if {![regexp {^\s*\((\S+) [\^v]\) r \S+:(\S+) f \S+:(\S+)} $line -> source rise fall]} continue
        if {$source ne $::duty_clock} continue
        if {[string is double -strict $rise]} { lappend rises $rise }
        if {[string is double -strict $fall]} { lappend falls $fall }
    }
    if {[llength $rises] != 1 || [llength $falls] != 1} {
        return ""
    }
    list [lindex $rises 0] [lindex $falls 0]
}

# The high phase at a pin minus half the period
proc duty_offset {pin} {
    set edges [duty_edges $pin]
    if {$edges eq ""} {
        return ""
    }
    lassign $edges rise fall
    set period [get_property [get_clocks $::duty_clock] period]
    set high [expr {fmod($fall - $rise, $period)}]
    if {$high < 0} { set high [expr {$high + $period}] }
    expr {$high - $period / 2.0}
}

proc duty_load {pin} {
    sta::with_output_to_variable text [list report_net -scene $::duty_scene -digits 5 [get_nets -of_objects $pin]]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "clock duty: no capacitance for the net of [get_full_name $pin]"
    }
    expr {$high eq "" ? $low : max($low, $high)}
}

# The core tree from its root: the clock pins that it reaches (flops, register gates
# and macros, each with its kind) and the cells on the way, gates included, in order
# from the root.
proc duty_tree {} {
    set sinks {}
    set cells {}
    set visited [dict create]
    set front [list [list [get_pins $::duty_root] ungated]]
    while {[llength $front]} {
        lassign [lindex $front 0] driver kind
        set front [lrange $front 1 end]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $visited $name]} continue
            dict set visited $name 1
            set instance [get_cells -of_objects $load]
            set master [get_property $instance ref_name]
            if {[get_property $instance is_memory]} {
                lappend sinks [list macro $load]
                continue
            }
            if {[get_property $load is_register_clock]} {
                lappend sinks [list $kind $load]
                continue
            }
            set next $kind
            if {$master eq "sg13g2_slgcp_1"} {
                lappend sinks [list gate $load]
                lappend cells [get_full_name $instance]
                set next gated
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                lappend cells [get_full_name $instance]
            } else {
                error "clock duty: the core tree reaches $name, a pin of $master"
            }
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                lappend front [list $output $next]
            }
        }
    }
    list $sinks $cells
}

# SIZING
# A lightly loaded sg13g2_buf_8 or _16 widens the high phase by 6 to 8 ps at the
# slow corner, and a sg13g2_buf_2 above about 25 fF narrows it by as much, while a
# sg13g2_buf_2 below 20 fF stays within 3 ps. The rule is applied until no buffer
# changes, since every change moves the load on the buffer before it.
proc duty_resize {} {
    set block [ord::get_db_block]
    set changed 0
    for {set round 1} {$round <= 4} {incr round} {
        lassign [duty_tree] sinks cells
        set round_changes 0
        foreach name $cells {
            if {[[$block findInst $name] isDoNotTouch]} continue
            set instance [get_cells $name]
            set master [get_property $instance ref_name]
            if {![string match sg13g2_buf_* $master]} continue
            set load [duty_load [get_pins -of_objects $instance -filter "direction == output"]]
            set wanted [expr {$load < $::duty_light_load ? $::duty_light_cell : $master}]
            if {$master eq $::duty_light_cell && $load >= $::duty_light_load} {
                set wanted $::duty_trunk_cell
            }
            if {$wanted ne $master} {
                replace_cell $instance $wanted
                incr round_changes
            }
        }
        puts "clock duty: sizing round $round, $round_changes of [llength $cells] tree cells changed"
        incr changed $round_changes
        if {$round_changes == 0} break
    }
    return $changed
}

# SPREAD
# The offset of the high phase at every core clock pin, by kind, and the spread over
# all of them.
# Count, lowest and highest value with their pins, by kind of sink and over all.
proc sink_extremes {figures kind pin value} {
    foreach group [list $kind all] {
        if {![dict exists $figures $group]} {
            dict set figures $group [list 0 $value {} $value {}]
        }
        lassign [dict get $figures $group] count low low_pin high high_pin
        if {$value <= $low} { set low $value; set low_pin [get_full_name $pin] }
        if {$value >= $high} { set high $value; set high_pin [get_full_name $pin] }
        dict set figures $group [list [incr count] $low $low_pin $high $high_pin]
    }
    return $figures
}

proc duty_spread {label} {
    lassign [duty_tree] sinks cells
    set figures [dict create]
    set unmeasured 0
    foreach sink $sinks {
        lassign $sink kind pin
        set offset [duty_offset $pin]
        if {$offset eq ""} {
            if {[incr unmeasured] <= 10} {
                puts "clock duty: no rise and fall of $::duty_clock at [get_full_name $pin]"
            }
            continue
        }
        set figures [sink_extremes $figures $kind $pin $offset]
    }
    foreach group {ungated gated gate macro all} {
        if {![dict exists $figures $group]} continue
        lassign [dict get $figures $group] count low low_pin high high_pin
        puts [format "clock duty: %s %-7s %5d pins, high phase offset %+6.1f to %+6.1f ps, spread %5.1f ps (%s, %s)" \
            $label $group $count [expr {$low * 1000}] [expr {$high * 1000}] [expr {($high - $low) * 1000}] \
            $low_pin $high_pin]
    }
    if {$unmeasured || ![dict exists $figures all]} {
        error "clock duty: $unmeasured core clock pins unmeasured"
    }
    lassign [dict get $figures all] count low low_pin high high_pin
    expr {$high - $low}
}

# BALANCE
# Sizing by load alone leaves 20 to 40 ps of spread, because the offsets of the
# stages on a path add up and paths differ in depth and load. Each tree buffer,
# from the root down, therefore takes the cell among duty_balance_cells that
# brings the pins below it closest to the half period, timed with the cell in
# place. One pin per net of register pins stands for the net, since those pins
# differ only by their wires.
set duty_balance_cells {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
set duty_small_cell_load 0.030     ;# pF, the most that sg13g2_buf_2 may drive here

# The pins below each tree cell, from a dictionary of net names to the pins that
# count for each net
proc duty_below {cells pins_of_net} {
    set below [dict create]
    foreach name [lreverse $cells] {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set net [get_nets -of_objects $output]
        set pins {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set instance [get_full_name [get_cells -of_objects $load]]
            if {[dict exists $below $instance]} {
                lappend pins {*}[dict get $below $instance]
            }
        }
        if {[dict exists $pins_of_net [get_full_name $net]]} {
            lappend pins {*}[dict get $pins_of_net [get_full_name $net]]
        }
        dict set below $name [lsort -unique $pins]
    }
    return $below
}

# Puts in the cell of duty_balance_cells that brings the pins closest to the half
# period, and returns it.
proc duty_best_cell {instance pins} {
    set output [get_pins -of_objects $instance -filter "direction == output"]
    set best [get_property $instance ref_name]
    set best_error ""
    foreach candidate $::duty_balance_cells {
        if {$candidate eq $::duty_light_cell && [duty_load $output] > $::duty_small_cell_load} continue
        replace_cell $instance $candidate
        set error 0.0
        foreach pin $pins {
            set offset [duty_offset $pin]
            set error [expr {max($error, abs($offset))}]
        }
        if {$best_error eq "" || $error < $best_error - 0.0005} {
            set best $candidate
            set best_error $error
        }
    }
    replace_cell $instance $best
    return $best
}

proc duty_balance {} {
    set block [ord::get_db_block]
    lassign [duty_tree] sinks cells

    # One pin for each net of pins, and the pins below each tree cell
    set representative [dict create]
    foreach sink $sinks {
        set pin [lindex $sink 1]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $representative $net] || [lindex $sink 0] in {gate macro}} {
            dict lappend representative $net $pin
        }
    }
    set below [duty_below $cells $representative]

    # A second round from the root sees the branches that the first one sized.
    set changed 0
    for {set round 1} {$round <= 2} {incr round} {
        foreach name $cells {
            if {[[$block findInst $name] isDoNotTouch]} continue
            set instance [get_cells $name]
            set master [get_property $instance ref_name]
            if {$master ni $::duty_balance_cells} continue
            set pins [dict get $below $name]
            if {![llength $pins]} continue
            if {[duty_best_cell $instance $pins] ne $master} { incr changed }
        }
        estimate_parasitics -placement
    }
    puts "clock duty: balancing changed $changed tree cells"
    return $changed
}
