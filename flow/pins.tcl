set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# CLOCKS
# At the middle of the north edge, clk_hr next to clk_lr, near the clock mux and both scan muxes.
set clock_x [expr {$die_x1 / 2.0 - 1.5 * $clock_pin_pitch}]
set clock_span [list [expr {$clock_x - $clock_pin_pitch}] [expr {$clock_x + 4 * $clock_pin_pitch}]]
foreach clock {clk_bx clk_hr clk_lr clk_scan} {
    place_pin -pin_name $clock -layer Metal4 -location [list $clock_x $die_y1] -force_to_die_boundary
    set clock_x [expr {$clock_x + $clock_pin_pitch}]
}

# EDGES BY INTERFACE
set west_ports [ports_matching {^(stub_in|stub_bc0|hit_in)}]
set east_ports [ports_matching {^(hit_out|frm_)}]
set north_ports [ports_matching {^(pkt_|rst_|test_mode|scan_)}]
# The side edges' pins stand beside the north band, above the macro columns. A pin
# lower down would need a wire up the side channel, which carries the write data.
set column_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_top [expr {max($column_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
set side_pins_y0 [expr {max($die_y1 / 2.0, $column_top + 10.0)}]
set side_pins_y1 [expr {$die_y1 - 20.0}]
set_io_pin_constraint -pin_names $west_ports -region left:$side_pins_y0-$side_pins_y1
set_io_pin_constraint -pin_names $east_ports -region right:$side_pins_y0-$side_pins_y1
set_io_pin_constraint -pin_names $north_ports -region top:*

# No other pin may stand between the clock pins.
place_pins -hor_layers $west_layers -ver_layers $north_layers -exclude bottom:* \
    -exclude top:[join $clock_span -] -corner_avoidance 20.0

# PIN CHECK
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports are not placed, such as [lindex $unplaced 0]"
}
