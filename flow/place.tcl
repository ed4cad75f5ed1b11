set from_db $::env(SSU_BUILD)/floorplan.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc place_in_region {name box pattern} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    return $members
}

# HIT BUS STAGES
# Each hit stage only passes its bus on, so wire length alone would pull both stages
# together. Fences hold stage 1 against the west edge and stage 2 against the east edge.
# Other cells cannot enter a fence, so a fence for the read-data registers would push
# the write registers and tie cells of the macros out of the bank channels.
set column_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
    }
}
set stage_width [expr {round($hit_stage_width * $dbu)}]
set stage_y0 [expr {$column_top + round(10.0 * $dbu)}]
set stage_boxes [dict create \
    stage1_q [list [$core xMin] $stage_y0 [expr {[$core xMin] + $stage_width}] [$core yMax]] \
    stage2_q [list [expr {[$core xMax] - $stage_width}] $stage_y0 [$core xMax] [$core yMax]]]
dict for {stage box} $stage_boxes {
    set members [place_in_region hit_$stage $box "^\\\\?u_hit_pipe\\.${stage}"]
    if {$members != 128} {
        error "place: hit region $stage holds $members registers, expected 128"
    }
}

# READ-DATA REGISTERS
# The macro's read access leaves about a nanosecond of the core period, so each
# read-data register is put under the pin that drives it and held there through
# global placement. Legalization later moves it by a few microns.
set read_data_registers {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![regexp {^\\?g_bank\\?\[\d\\?\]\.u_bank\.rd_data} [$inst getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set macro [$driver getInst]
    if {![[$macro getMaster] isBlock]} {
        error "place: [$inst getName] is not driven by a macro pin"
    }
    set pin [$driver getBBox]
    set macro_box [$macro getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$macro_box yMax] + $halo}]
    } else {
        set y [expr {[$macro_box yMin] - $halo - [$master getHeight]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend read_data_registers $inst
}
if {[llength $read_data_registers] != 256} {
    error "place: found [llength $read_data_registers] read-data registers, expected 256"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
if {[file exists flow/scan_stitch.tcl]} {
    set scan_chain_file $build_dir/scan_chains.txt
    source flow/scan_stitch.tcl
    check_supplies
    global_placement -incremental -timing_driven -density $place_density
} else {
    puts "place: flow/scan_stitch.tcl not present, chains stay open"
}

foreach inst $read_data_registers {
    $inst setPlacementStatus PLACED
}

# CHECKS
check_supplies
estimate_parasitics -placement
check_constraints $build_dir/reports/global_place_check_setup.rpt
report_wns
report_tns
write_db $build_dir/global_place.odb
