# READ CLOCK LEAD
# Sourced by the clock tree stage of a level whose settings give a read-clock
# lead, after the duty passes and with the procedures of clock_duty.tcl. The read
# access of the macro takes almost the whole core period, so each macro's read
# clock B_CLK is taken off its own leaf and hung on the path of its earliest
# read-data register, at the deepest net that is still early enough. A short
# chain of small buffers then brings B_CLK up to that register's latency minus
# the lead, from below, so the lead is never trimmed away. Splitting near the
# leaves keeps the branches that B_CLK and its registers do not share short,
# and with them the derate on those branches.
set read_lead_cell sg13g2_buf_2
set read_lead_max_cells 6

proc read_rise {pin} {
    set edges [duty_edges $pin]
    if {$edges eq ""} {
        error "read clock: no rise of $::duty_clock at [get_full_name $pin]"
    }
    lindex $edges 0
}

proc read_driver {net} {
    get_pins -quiet -of_objects $net -filter "direction == output"
}

# Clock pins of the registers that a macro's read data drives
proc read_registers {macro} {
    set pins {}
    foreach output [get_pins -of_objects [get_cells $macro] -filter "direction == output"] {
        if {![string match */B_DOUT* [get_full_name $output]]} continue
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set instance [get_cells -of_objects $load]
            if {![get_property $instance is_sequential]} continue
            lappend pins [get_pins [get_full_name $instance]/CLK]
        }
    }
    return $pins
}

# The tree nets above a clock pin, nearest first, each with its driver cell and
# the rise at that cell's input
proc read_path_up {pin} {
    set path {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [read_driver $net]
        if {$driver eq "" || [get_full_name $driver] eq $::duty_root} break
        set cell [get_cells -of_objects $driver]
        if {![regexp {^sg13g2_buf_} [get_property $cell ref_name]]} break
        set input [get_pins [get_full_name $cell]/A]
        set net [get_nets -of_objects $input]
        lappend path [list $net [get_full_name $cell] [read_rise $input]]
    }
    return $path
}

proc lead_read_clocks {lead} {
    set block [ord::get_db_block]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getName
    }]
    set moved 0
    set added 0
    foreach macro $macros {
        set clock_pin [get_pins $macro/B_CLK]
        set registers [read_registers $macro]
        if {[llength $registers] != 32} {
            error "read clock: $macro drives [llength $registers] read-data registers, expected 32"
        }
        set first [lindex [lsort -real -index 1 [lmap pin $registers { list $pin [read_rise $pin] }]] 0]
        lassign $first first_pin first_rise
        set target [expr {$first_rise - $lead}]

        # The leaf buffer of B_CLK and its delay at its own load
        set leaf_output [read_driver [get_nets -of_objects $clock_pin]]
        set leaf [get_cells -of_objects $leaf_output]
        if {[llength [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"]] != 1
                || ![string match clkbuf_* [get_full_name $leaf]]} {
            error "read clock: B_CLK of $macro has no leaf buffer of its own"
        }
        set leaf_input [get_pins [get_full_name $leaf]/A]
        set leaf_delay [expr {[read_rise $clock_pin] - [read_rise $leaf_input]}]

        # The deepest net on the register's path that is early enough and has room.
        # The estimate leaves out the wire to the new net, so each candidate is timed.
        set leaf_iterm [[$block findInst [get_full_name $leaf]] findITerm A]
        set tap ""
        foreach step [read_path_up $first_pin] {
            lassign $step net cell rise
            set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
            if {$rise + $leaf_delay > $target || $loads >= $::max_clock_fanout} continue
            $leaf_iterm disconnect
            $leaf_iterm connect [$block findNet [get_full_name $net]]
            estimate_parasitics -placement
            if {[read_rise $clock_pin] <= $target} {
                set tap $step
                break
            }
        }
        if {$tap eq ""} {
            error [format "read clock: no net on the path of %s is %.3f ns ahead of it" \
                [get_full_name $first_pin] $lead]
        }
        lassign $tap net cell rise
        incr moved

        # Small buffers ahead of B_CLK until one more would pass the target
        set count 0
        while {$count < $::read_lead_max_cells} {
            set upstream [$block findNet [get_full_name [get_nets -of_objects $clock_pin]]]
            insert_buffer -buffer_cell $::read_lead_cell -load_pins $clock_pin \
                -buffer_name clkbuf_read -net_name clknet_read
            estimate_parasitics -placement
            if {[read_rise $clock_pin] <= $target} {
                incr count
                continue
            }
            # One too many: B_CLK goes back to the net ahead of the new buffer.
            set buffer [$block findInst [get_full_name [get_cells -of_objects [read_driver [get_nets -of_objects $clock_pin]]]]]
            set buffer_net [[$buffer findITerm X] getNet]
            set clock_iterm [[$block findInst $macro] findITerm B_CLK]
            $clock_iterm disconnect
            $clock_iterm connect $upstream
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            estimate_parasitics -placement
            break
        }
        incr added $count
        puts [format "read clock: %s B_CLK from %s (%.3f ns), %d buffers, rise %.3f ns, first register %.3f ns, lead %.3f ns" \
            $macro $cell $rise $count [read_rise $clock_pin] $first_rise [expr {$first_rise - [read_rise $clock_pin]}]]
    }
    puts "read clock: $moved read clocks moved, $added buffers added"
}

# The lead at each macro after later passes, and the smallest
proc read_clock_report {} {
    set smallest ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getName]
        set rises [lmap pin [read_registers $macro] { read_rise $pin }]
        set first [lindex [lsort -real $rises] 0]
        set lead [expr {$first - [read_rise [get_pins $macro/B_CLK]]}]
        puts [format "read clock: %s lead %.3f ns" $macro $lead]
        if {$smallest eq "" || $lead < $smallest} { set smallest $lead }
    }
    return $smallest
}
