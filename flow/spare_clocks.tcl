# SPARE FLOP CLOCKS
# Each spare flop leaves its tie net for the root of the tree whose flops lie
# nearest to it, the core's or clk_bx's, before the trees are built, so the builder
# gives it a leaf beside it and it is clocked in every mode. It never joins a net
# behind a clock gate, whose edges stop while the gate is closed. Hung on leaves
# after the build instead, as in release 1.0, the spares in the north band found no
# free leaf nearby once the packer's flops moved behind the queue gates, and their
# clock pins saw a slew of 248 ps across 400 um of wire.
set block [ord::get_db_block]
set roots [dict create]
foreach {tree driver} {core u_scan_mux_core.u_drive bx u_scan_mux_bx.u_drive} {
    dict set roots $tree [[[$block findInst $driver] findITerm Y] getNet]
}
set core_root [dict get $roots core]
set bx_root [dict get $roots bx]

# Flops of the design, by tree: a flop on the clk_bx root is clk_bx's, and one on
# the core root or behind the root buffer of a clock gate is the core's.
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$net eq $bx_root} {
        set tree bx
    } elseif {$net eq $core_root || [string match *u_clk_gate.g_stage.u_root $driver]} {
        set tree core
    } else {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $tree $x $y]
}
if {[llength $flops] == 0} {
    error "spare clocks: no flop found on either tree"
}

set hooked [dict create core 0 bx 0]
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    lassign [$inst getLocation] x y
    set best_distance -1
    foreach flop $flops {
        lassign $flop tree flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best_tree $tree
        }
    }
    # The builder stops on a flop that it may not touch, so the spare flops stay
    # open to it until the trees are built.
    $inst setDoNotTouch 0
    set clock_pin [$inst findITerm CLK]
    set tie_net [$clock_pin getNet]
    $tie_net setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect [dict get $roots $best_tree]
    $tie_net setDoNotTouch 1
    dict incr hooked $best_tree
    lappend spare_flops [$inst getName]
}
puts "spare clocks: [dict get $hooked core] spare flops on the core root, [dict get $hooked bx] on clk_bx's"
