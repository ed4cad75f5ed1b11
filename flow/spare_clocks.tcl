# SPARE FLOP CLOCKS
# Once the trees are built, each spare flop leaves its tie net for the nearest leaf
# of the core or the clk_bx tree that drives flops alone and has room under the
# fanout limit, so the spares are clocked in every mode without the tree builder
# ever seeing them. Nets to macros, clock gates and buffers are passed over, since
# their edge comes earlier than at the flops.
set block [ord::get_db_block]
set leaves {}
foreach root {u_scan_mux_core.u_drive u_scan_mux_bx.u_drive} {
    set root_name [[[[$block findInst $root] findITerm Y] getNet] getName]
    set count 0
    foreach net [$block getNets] {
        if {![string match "clknet_leaf_*_$root_name" [$net getName]]} continue
        set driver ""
        set sinks 0
        set flops_only 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
                set master [[[$iterm getInst] getMaster] getName]
                set flops_only [expr {$flops_only && [regexp {^sg13g2_s?dfrbpq?_\d$} $master]}]
            }
        }
        if {$driver ne "" && $flops_only && $sinks < $max_clock_fanout} {
            lassign [$driver getLocation] x y
            lappend leaves [list $net $x $y $sinks]
            incr count
        }
    }
    puts "spare clocks: $count leaves behind $root with room"
}

set hooked 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] net leaf_x leaf_y sinks
        if {$sinks >= $max_clock_fanout} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "spare clocks: no leaf has room for [$inst getName]"
    }
    lassign [lindex $leaves $best] net leaf_x leaf_y sinks
    set clock_pin [$inst findITerm CLK]
    set tie_net [$clock_pin getNet]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $net
    $tie_net setDoNotTouch 1
    $inst setDoNotTouch 1
    lset leaves $best [list $net $leaf_x $leaf_y [expr {$sinks + 1}]]
    incr hooked
}
puts "spare clocks: $hooked spare flops hung on leaves"
