set block [ord::get_db_block]

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# PIN ORDER
# The pins stand where release 1.0's pin placer put them, which the chip top has
# planned against since the floorplan freeze: on the north half of the west and
# east edges beside the north band (Metal3, Metal5), and along the north edge
# (Metal2, Metal4) with the four clock pins at its middle, clk_hr next to clk_lr.
# Each pin is 0.2 um wide and 0.72 um deep, centred at the point that the file gives.
set pin_shapes {Metal2 {0.2 0.72} Metal4 {0.2 0.72} Metal3 {0.72 0.2} Metal5 {0.72 0.2}}
set signal_ports [ports_matching {.}]
set listed {}
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq "pin,edge,layer,x_um,y_um"} continue
    lassign [split $line ,] name edge layer x y
    if {![dict exists $pin_shapes $layer] || ![string is double -strict $x] || ![string is double -strict $y]} {
        error "pins: $pin_file: line not understood: $line"
    }
    if {$name ni $signal_ports} {
        error "pins: $pin_file names $name, which is no signal port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $pin_shapes $layer]
    lappend listed $name
}
close $channel
if {[llength $listed] != [llength [lsort -unique $listed]]} {
    error "pins: $pin_file names a pin twice"
}
puts "pins: [llength $listed] pins placed from $pin_file"

# PIN CHECK
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports are not placed, such as [lindex $unplaced 0]"
}
