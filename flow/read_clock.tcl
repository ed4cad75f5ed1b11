# READ CLOCK LEAD
# Sourced by the clock tree stage. In a level whose settings give a read-clock
# lead, each macro's 32 read-data registers get a root buffer of their own before
# the tree is built, so that they share one branch. After the duty passes, a
# chain ahead of that root takes the registers to the late end of the tree, and
# the macro's read clock B_CLK is hung on the registers' shared path at the
# deepest net that is still early enough, with a short chain of small buffers
# that brings it nearest the registers' latency less the lead. The branches that
# B_CLK and its registers do not share then start in the bank channel, which
# keeps the derate on them small.
set read_root_cell sg13g2_buf_8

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
        if {![regexp {^sg13g2_buf_} [get_property $cell ref_name]]
                && ![string match clkbuf_read_pair_* [get_full_name $cell]]} break
        set input [get_pins [get_full_name $cell]/A]
        set net [get_nets -of_objects $input]
        lappend path [list $net [get_full_name $cell] [read_rise $input]]
    }
    return $path
}

# INVERTER PAIRS
# A chain of sg13g2_buf_2 at a light load widens the high phase by about 5 ps a
# stage. A pair of equal inverters at equal loads cancels its own asymmetry, so
# the chains of the read clock passes are made of such pairs.
set read_pair_cell sg13g2_inv_2
set read_pair_max 8                 ;# pairs in one chain, about 80 ps each at the slow corner
set read_pair_count 0

# A pair of inverters ahead of the pins, beside the first of them. Returns the
# net that fed the pins.
proc read_pair_insert {pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::read_pair_cell]
    set first [$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]]
    set upstream [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
    # Beside the pin of a macro, else beside the cell
    set location [$first getLocation]
    if {[[$first getMaster] isBlock]} {
        set box [[$first findITerm [regsub {^.*/} [get_full_name [lindex $pins 0]] {}]] getBBox]
        set location [list [$box xMin] [$box yMin]]
    }
    set index [incr ::read_pair_count]
    set middle [odb::dbNet_create $block clknet_read_pair_${index}_a]
    set output [odb::dbNet_create $block clknet_read_pair_${index}_b]
    $middle setSigType CLOCK
    $output setSigType CLOCK
    set inverters {}
    foreach side {a b} input [list $upstream $middle] result [list $middle $output] {
        set inverter [odb::dbInst_create $block $master clkbuf_read_pair_${index}_$side]
        [$inverter findITerm A] connect $input
        [$inverter findITerm Y] connect $result
        $inverter setLocation {*}$location
        $inverter setPlacementStatus PLACED
        lappend inverters $inverter
    }
    foreach pin $pins {
        set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [regsub {^.*/} [get_full_name $pin] {}]]
        $iterm disconnect
        $iterm connect $output
    }
    global_connect
    estimate_parasitics -placement
    return [list $upstream [lmap inverter $inverters { $inverter getName }]]
}

# Takes the last pair out again and puts the pins back on the net ahead of it.
proc read_pair_remove {pins upstream names} {
    set block [ord::get_db_block]
    foreach pin $pins {
        set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [regsub {^.*/} [get_full_name $pin] {}]]
        $iterm disconnect
        $iterm connect $upstream
    }
    foreach name $names {
        set inverter [$block findInst $name]
        set net [[$inverter findITerm Y] getNet]
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
}

# Inverter pairs ahead of the pins while each brings the middle latency of the
# measured pins nearer the target. Returns the number of pairs.
proc read_chain {pins target {measured_pins {}}} {
    if {![llength $measured_pins]} {
        set measured_pins $pins
    }
    set count 0
    while {$count < $::read_pair_max} {
        set before [latency_middle $measured_pins]
        if {$before >= $target} break
        lassign [read_pair_insert $pins] upstream names
        set after [latency_middle $measured_pins]
        if {abs($after - $target) >= abs($before - $target)} {
            read_pair_remove $pins $upstream $names
            break
        }
        incr count
    }
    return $count
}

# Cells that the read clock passes add or move, for their own duty balance
set read_cells {}

# DUTY BALANCE OF THE READ CLOCK CELLS
# The chains and moved leaves shift the high phase at the read clocks and their
# registers. Each of them takes the cell of duty_balance_cells that brings the
# pins of its macro closest to the half period, as the duty balance does for the
# whole tree, with one register pin per net standing for the net.
proc read_balance {} {
    set changed 0
    foreach macro [read_macros] {
        set pins [list [get_pins $macro/B_CLK]]
        set nets [dict create]
        foreach pin [read_registers $macro] {
            set net [get_full_name [get_nets -of_objects $pin]]
            if {![dict exists $nets $net]} {
                dict set nets $net 1
                lappend pins $pin
            }
        }
        dict set pins_of $macro $pins
    }
    for {set round 1} {$round <= 2} {incr round} {
        foreach name [lsort -unique $::read_cells] {
            set instance [get_cells $name]
            set pins {}
            foreach macro [read_macros] {
                lappend pins {*}[dict get $pins_of $macro]
            }
            set master [get_property $instance ref_name]
            if {[duty_best_cell $instance $pins] ne $master} { incr changed }
        }
    }
    estimate_parasitics -placement
    puts "read clock: balancing changed $changed of [llength [lsort -unique $::read_cells]] read clock cells"
}

proc read_macros {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getName
    }
}

# READ-DATA REGISTER ROOTS
# Before the tree is built, one buffer per macro takes the clock pins of its
# read-data registers, beside their middle. The builder then gives them a
# branch of their own below it.
proc read_register_roots {} {
    set block [ord::get_db_block]
    foreach macro [read_macros] {
        set registers [read_registers $macro]
        if {[llength $registers] != 32} {
            error "read clock: $macro drives [llength $registers] read-data registers, expected 32"
        }
        set x 0
        set y 0
        foreach pin $registers {
            set location [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        insert_buffer -buffer_cell $::read_root_cell -load_pins $registers \
            -buffer_name clkbuf_read_root -net_name clknet_read_root
        set root [$block findInst [get_full_name [get_cells -of_objects [read_driver [get_nets -of_objects [lindex $registers 0]]]]]]
        $root setLocation [expr {$x / 32}] [expr {$y / 32}]
        $root setDoNotTouch 1
    }
    puts "read clock: [llength [read_macros]] read-data register roots"
}

# Once the tree is built, the roots are tree cells like any other.
proc read_roots_free {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_read_root* [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
}

# The root buffer of a macro's read-data registers
proc read_root {macro} {
    set pin [lindex [read_registers $macro] 0]
    foreach step [read_path_up $pin] {
        lassign $step net cell rise
        if {[string match clkbuf_read_root* $cell]} {
            return [get_cells $cell]
        }
    }
    error "read clock: no root buffer above the read-data registers of $macro"
}

# The moved leaf buffer drives the whole wire to the macro. It takes the cell of
# read_leaf_cells that leaves the high phase at B_CLK nearest the half period.
set read_leaf_cells {sg13g2_buf_8 sg13g2_buf_16}

proc read_leaf_size {leaf clock_pin} {
    set best ""
    set best_error ""
    foreach candidate $::read_leaf_cells {
        replace_cell $leaf $candidate
        estimate_parasitics -placement
        set error [expr {abs([duty_offset $clock_pin])}]
        if {$best_error eq "" || $error < $best_error - 0.0005} {
            set best $candidate
            set best_error $error
        }
    }
    replace_cell $leaf $best
}

# READ-DATA REGISTERS AT THE LATE END
# The read clocks lead their registers inside the skew limit only when the
# registers come at the late end of the tree. A chain of small buffers ahead of
# each register root brings the middle of its registers nearest the latest
# register that is not a read-data register.
proc late_read_registers {} {
    set block [ord::get_db_block]
    set read_pins [dict create]
    foreach macro [read_macros] {
        foreach pin [read_registers $macro] {
            dict set read_pins [get_full_name $pin] 1
        }
    }
    lassign [duty_tree] sinks cells
    set target ""
    foreach sink $sinks {
        lassign $sink kind pin
        if {$kind ni {ungated gated} || [dict exists $read_pins [get_full_name $pin]]} continue
        set rise [read_rise $pin]
        if {$target eq "" || $rise > $target} { set target $rise }
    }
    set added 0
    foreach macro [read_macros] {
        set root [read_root $macro]
        incr added [read_chain [list [get_pins [get_full_name $root]/A]] $target [read_registers $macro]]
    }
    puts [format "read clock: read-data registers aimed at %.3f ns, %d inverter pairs ahead of their roots" $target $added]
}

proc lead_read_clocks {lead} {
    set block [ord::get_db_block]
    set macros [read_macros]
    set moved 0
    set added 0
    set latest 0.0
    foreach sink [lindex [duty_tree] 0] {
        lassign $sink kind pin
        if {$kind in {ungated gated}} {
            set latest [expr {max($latest, [read_rise $pin])}]
        }
    }
    foreach macro $macros {
        set clock_pin [get_pins $macro/B_CLK]
        set registers [read_registers $macro]
        if {[llength $registers] != 32} {
            error "read clock: $macro drives [llength $registers] read-data registers, expected 32"
        }
        set first [lindex [lsort -real -index 1 [lmap pin $registers { list $pin [read_rise $pin] }]] 0]
        lassign $first first_pin first_rise
        # The skew limit over the core domain counts the read clocks too, so no
        # read clock comes earlier than the latest register less the budget.
        set target [expr {max($first_rise - $lead, $latest - $::read_skew_budget)}]
        if {$target > $first_rise - $lead} {
            puts [format "read clock: %s held to %.3f ns by the skew budget" $macro $target]
        }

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
        set leaf_inst [$block findInst [get_full_name $leaf]]
        set leaf_iterm [$leaf_inst findITerm A]
        set tap ""
        set root [read_root $macro]
        set root_input [get_pins [get_full_name $root]/A]
        set candidates [concat [list [list [get_nets -of_objects $root_input] [get_full_name $root] [read_rise $root_input]]] \
            [read_path_up $root_input]]
        foreach step $candidates {
            lassign $step net cell rise
            set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
            if {$rise + $leaf_delay > $target || $loads >= $::max_clock_fanout} continue
            # A net of a small buffer slows the registers below it by tens of ps
            # for every pin that joins it.
            set tap_cell [get_cells -of_objects [read_driver $net]]
            if {[get_property $tap_cell ref_name] eq $::latency_cell
                    || [string match clkbuf_read_pair_* [get_full_name $tap_cell]]} continue
            $leaf_iterm disconnect
            $leaf_iterm connect [$block findNet [get_full_name $net]]
            # The leaf buffer moves beside the net's driver and drives the long
            # wire to the macro itself, so the registers' branch sees only its pin.
            set tap_driver [$block findInst $cell]
            $leaf_inst setLocation {*}[$tap_driver getLocation]
            read_leaf_size $leaf $clock_pin
            lappend ::read_cells [get_full_name $leaf]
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

        # Small buffers ahead of B_CLK while each brings it nearer the target
        set count [read_chain [list $clock_pin] $target]
        incr added $count
        puts [format "read clock: %s B_CLK from %s (%.3f ns), %d inverter pairs, rise %.3f ns, first register %.3f ns, lead %.3f ns" \
            $macro $cell $rise $count [read_rise $clock_pin] $first_rise [expr {$first_rise - [read_rise $clock_pin]}]]
    }
    puts "read clock: $moved read clocks moved, $added inverter pairs added"
    read_balance
}

# The lead at each macro after later passes, and the smallest, with the spread
# from the earliest read clock to the latest register
proc read_clock_report {} {
    set latest 0.0
    foreach sink [lindex [duty_tree] 0] {
        lassign $sink kind pin
        if {$kind in {ungated gated}} {
            set latest [expr {max($latest, [read_rise $pin])}]
        }
    }
    set earliest ""
    set smallest ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getName]
        set rises [lmap pin [read_registers $macro] { read_rise $pin }]
        set first [lindex [lsort -real $rises] 0]
        set clock_rise [read_rise [get_pins $macro/B_CLK]]
        set lead [expr {$first - $clock_rise}]
        if {$earliest eq "" || $clock_rise < $earliest} { set earliest $clock_rise }
        puts [format "read clock: %s lead %.3f ns" $macro $lead]
        if {$smallest eq "" || $lead < $smallest} { set smallest $lead }
    }
    puts [format "read clock: skew %.3f ns from the earliest read clock (%.3f ns) to the latest register (%.3f ns), placement wires" \
        [expr {$latest - $earliest}] $earliest $latest]
    return $smallest
}
