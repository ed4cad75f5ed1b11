source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The outline is fixed, so that the chip top can plan against it. Utilization is
# reported against it, counting cells after the scan swap and the macros.
set cell_area 0.0
set macro_area 0.0
set scan_area_added 0.0
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_flop_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_dfrbpq?_[12]$} [$master getName]] && ![regexp $unscanned_flops [$inst getName]]} {
        set scan_area_added [expr {$scan_area_added + $scan_flop_area - $area}]
    }
}

set site_width 0.48
set row_height 3.78
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set utilization [expr {($cell_area + $scan_area_added + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, scan swap adds %.0f um2, macros %.0f um2" \
    $cell_area $scan_area_added $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %d rows of %d sites, starting utilization %.2f%%" \
    $core_width $core_height $core_rows $core_sites [expr {100.0 * $utilization}]]

# The die starts at the origin, and the margins are whole sites and rows.
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $margin_x $margin_y $core_x1 $core_y1]

# ROUTING TRACKS
# Tracks on the cells' own pitches of 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# MACROS AND PINS
source flow/macros.tcl
source flow/ties.tcl
source flow/pins.tcl

# SCAN SWAP
if {[file exists flow/scan_swap.tcl]} {
    source flow/scan_swap.tcl
} else {
    puts "floorplan: flow/scan_swap.tcl not present, flops stay unscanned"
}

# POWER GRID
source flow/pdn.tcl

# CHECKS
check_constraints $build_dir/reports/floorplan_check_setup.rpt
report_design_area
write_db $build_dir/floorplan.odb
