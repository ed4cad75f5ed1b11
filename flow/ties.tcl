# TIE CELLS OF THE MACROS
# Each tied macro input (BIST, masks, unused port pins) would otherwise get a tie
# cell of its own at repair, about 250 a macro, and they crowd the bank channels.
# Neighbouring pins of one macro that take the same value share a tie cell, in
# groups up to the library's fanout limit.
set block [ord::get_db_block]
set tie_pins 0
set tie_cells 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set tied [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set tie_master [[$other getInst] getMaster]
            if {[regexp {^sg13g2_tie(lo|hi)$} [$tie_master getName]]} {
                set box [$iterm getBBox]
                dict lappend tied [$tie_master getName] [list [expr {[$box xMin] + [$box xMax]}] $iterm]
            }
        }
    }
    dict for {tie_name pins} $tied {
        set tie_master [[ord::get_db] findMaster $tie_name]
        set output [expr {$tie_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_group} {
            set name "[$macro getName]_${tie_name}_$first"
            set tie [odb::dbInst_create $block $tie_master "tie_$name"]
            set net [odb::dbNet_create $block "tied_$name"]
            [$tie findITerm $output] connect $net
            foreach pin [lrange $pins $first [expr {$first + $tie_group - 1}]] {
                set iterm [lindex $pin 1]
                $iterm disconnect
                $iterm connect $net
                incr tie_pins
            }
            # Repair would split the group again, one tie cell a pin.
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            incr tie_cells
        }
    }
}
if {$tie_pins == 0} {
    error "ties: no tied macro pin found"
}
puts "ties: $tie_pins tied macro pins on $tie_cells tie cells"
