# SPARE CELLS
# Groups of spare gates and scan flops for a metal-only change, one group at each
# point of a grid over the standard-cell area. Every input is tied low, the outputs
# stay open and the flops' clock pins are tied as well, so the tree builder never
# reaches them. The cells and their nets are closed to repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set group_masters {
    sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_inv_4
    sg13g2_buf_4 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set tie_master sg13g2_tielo
set tie_fanout 8

# Points on the grid whose group would overlap a macro with its halo, or a hard
# blockage, are left out.
set pitch_x [expr {round($spare_pitch * $dbu)}]
set pitch_y [expr {round($spare_pitch * $dbu)}]
set reach [expr {round(($macro_halo + $spare_group_size) * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set points {}
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch_x)}]
set rows [expr {int(([$core yMax] - [$core yMin]) / $pitch_y)}]
set start_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch_x) / 2}]
set start_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows - 1) * $pitch_y) / 2}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$start_x + $column * $pitch_x}]
        set y [expr {$start_y + $row * $pitch_y}]
        set free 1
        foreach box $keep_out {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend points [list $x $y]
        }
    }
}

# The cells of a group stand in a column of rows above its point; legalization
# later moves them by a few sites.
set row_height [expr {round(3.78 * $dbu)}]
set low_master [[ord::get_db] findMaster $tie_master]
set spare_count 0
set group 0
foreach point $points {
    lassign $point x y
    set inputs {}
    set index 0
    foreach master_name $group_masters {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${group}_$index]
        $inst setLocation $x [expr {$y + ($index % 6) * $row_height}]
        $inst setPlacementStatus PLACED
        if {$index % 6 == 5} {
            incr x [expr {round(10.0 * $dbu)}]
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs [$inst findITerm [$mterm getName]]
            }
        }
        incr spare_count
        incr index
    }

    # One tie cell serves at most the library's fanout limit of inputs.
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set tie_inst [odb::dbInst_create $block $low_master spare_${group}_tie$tie]
        $tie_inst setLocation [expr {$x + round(10.0 * $dbu)}] [expr {$y + $tie * $row_height}]
        $tie_inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block spare_${group}_low$tie]
        $net setSigType SIGNAL
        [$tie_inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr spare_count
    }
    incr group
}
global_connect
set_dont_touch [get_cells spare_*]
puts "spares: $group groups of [llength $group_masters] cells with their tie cells, $spare_count cells"
