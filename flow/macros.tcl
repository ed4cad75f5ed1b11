set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}
proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# MAP MACROS
# Two columns of two banks; banks 0 and 1 in the west column, 2 and 3 in the east.
# In a bank the low macro is mirrored with its pins up and the high macro faces it
# with its pins down, across the channel that holds the read-data register.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    error "macros: found [llength $macros] instances of $macro_master, expected 8"
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

set column_x(west) [snap_up [expr {$core_x0 + $side_channel}] $core_x0 0.48]
set column_x(east) [snap_down [expr {$core_x1 - $side_channel - $macro_width}] $core_x0 0.48]
set high_offset [snap_up [expr {$core_y0 + $macro_height + $bank_channel}] $core_y0 3.78]
set high_offset [expr {$high_offset - $core_y0}]
set upper_bank_offset [snap_up [expr {$core_y0 + $high_offset + $macro_height + $bank_gap}] $core_y0 3.78]
set upper_bank_offset [expr {$upper_bank_offset - $core_y0}]
set column_top [expr {$core_y0 + $upper_bank_offset + $high_offset + $macro_height}]

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d)\\?\]\..*u_sram_(low|high)} $name -> bank half]} {
        error "macros: cannot tell the bank of $name"
    }
    set column [expr {$bank < 2 ? "west" : "east"}]
    set y [expr {$core_y0 + ($bank % 2) * $upper_bank_offset}]
    if {$half eq "low"} {
        set orientation MX
    } else {
        set orientation R0
        set y [expr {$y + $high_offset}]
    }
    place_macro -macro_name $name -location [list $column_x($column) $y] -orientation $orientation
}

# MACRO CHECKS
check_macros

# KEEP-OUTS
# A halo round each macro, a hard blockage between the backs of stacked banks, and
# partial blockages on the side channels, which carry the write data down each column.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach column {west east} {
    set x0 $column_x($column)
    set x1 [expr {$x0 + $macro_width}]
    set gap_y0 [expr {$core_y0 + $high_offset + $macro_height}]
    set gap_y1 [expr {$core_y0 + $upper_bank_offset}]
    create_blockage -region [list $x0 $gap_y0 $x1 $gap_y1]
    if {$column eq "west"} {
        create_blockage -region [list $core_x0 $core_y0 [expr {$x0 - $macro_halo}] $column_top] -max_density $side_channel_density
    } else {
        create_blockage -region [list [expr {$x1 + $macro_halo}] $core_y0 $core_x1 $column_top] -max_density $side_channel_density
    }
}

# The centre column's edges take every wire that leaves a bank channel or turns round
# the top of a column. Soft blockages keep global placement off them and off the band
# just above each corner, and later buffers may still use them.
set centre_x0 [expr {$column_x(west) + $macro_width + $macro_halo}]
set centre_x1 [expr {$column_x(east) - $macro_halo}]
foreach {x0 x1} [list $centre_x0 [expr {$centre_x0 + $centre_edge_width}] \
        [expr {$centre_x1 - $centre_edge_width}] $centre_x1] {
    create_blockage -region [list $x0 $core_y0 $x1 [expr {$column_top + $centre_edge_width}]] -soft
}
# The engines' results turn round the top of the east column on their way to the
# packer, and global routing found the upright tracks at that corner full. A partial
# blockage keeps most cells out of it, so their pins leave the tracks to the turning
# wires; global placement leaves it almost empty.
set corner_x0 [expr {$centre_x1 - $corner_reach}]
set corner_x1 [expr {$column_x(east) + $corner_overhang}]
create_blockage -region [list $corner_x0 [expr {$column_top - $corner_reach}] \
    $corner_x1 [expr {$column_top + $corner_rise}]] -max_density $corner_density

puts [format "macros: columns at x %.2f and %.2f, top at y %.2f, centre column %.2f um wide" \
    $column_x(west) $column_x(east) $column_top [expr {$column_x(east) - $column_x(west) - $macro_width}]]
