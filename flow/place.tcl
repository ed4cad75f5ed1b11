set from_db $::env(SSU_BUILD)/floorplan.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc place_in_region {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $region
}

proc insts_matching {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set inst
    }
}

# HIT BUS STAGES
# Each hit stage only passes its bus on, so wire length alone would pull both stages
# together. Fences hold stage 1 against the west edge and stage 2 against the east edge.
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
    set members [insts_matching "^\\\\?u_hit_pipe\\.${stage}"]
    if {[llength $members] != 128} {
        error "place: hit region $stage holds [llength $members] registers, expected 128"
    }
    place_in_region hit_$stage $box $members
}

# INTAKE
# Left alone, global placement draws the binner into the channel of bank 1, about
# 2,000 cells halfway between the stub pins and the four banks' write registers, and
# that channel then overflows in global routing, since all its wires must leave it
# sideways. A fence keeps the intake, bar the bank write registers, in the north band.
# Its members are the intake's flops and every combinational cell whose loads are
# intake flops alone.
proc is_sequential {master} {
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK GATE GATE_N}} {
            return 1
        }
    }
    return 0
}

set intake_flops [insts_matching {^\\?u_intake\.}]
set intake_load_pins [dict create]
set cone [dict create]
set queue {}
foreach inst $intake_flops {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        dict set intake_load_pins $iterm 1
        lappend queue [$iterm getNet]
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $cone $driver] || [is_sequential [$driver getMaster]]} continue
        dict set cone $driver 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { lappend queue [$input getNet] }
        }
    }
}

# Cells that also feed other units or a port leave the cone, until none is left to drop.
set dropped 1
while {$dropped} {
    set dropped 0
    foreach inst [dict keys $cone] {
        set own 1
        foreach iterm [$inst getITerms] {
            if {!$own} break
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { set own 0 }
            foreach load [$net getITerms] {
                if {$load eq $iterm || [dict exists $intake_load_pins $load] || [dict exists $cone [$load getInst]]} continue
                set own 0
                break
            }
        }
        if {!$own} {
            dict unset cone $inst
            set dropped 1
        }
    }
}

set intake_members [dict keys $cone]
foreach inst $intake_flops {
    if {![regexp {^\\?u_intake\.wr_} [$inst getName]]} { lappend intake_members $inst }
}
set intake_area 0
foreach inst $intake_members {
    set master [$inst getMaster]
    incr intake_area [expr {[$master getWidth] * [$master getHeight]}]
}

# The fence stands in the west half of the band over the west column, from the column's
# top to the core's, beside the stub pins and above the west side channel, which then
# takes most of the write data to banks 0 and 1. A blockage keeps other logic off the
# east half of that band during global placement, since the scheduler and dispatch,
# drawn there by the intake, would send their wires round the column's top corner.
set west_column_x0 [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set west_column_x0 [expr {min($west_column_x0, [[$inst getBBox] xMin])}]
    }
}
set west_column_x1 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == $west_column_x0} {
        set west_column_x1 [expr {max($west_column_x1, [[$inst getBBox] xMax])}]
    }
}
set intake_x1 [expr {($west_column_x0 + $west_column_x1) / 2}]
set intake_box [list [expr {[$core xMin] + $stage_width}] $stage_y0 $intake_x1 [$core yMax]]
set intake_keepout [odb::dbBlockage_create $block $intake_x1 $stage_y0 $west_column_x1 [$core yMax]]
set intake_region [place_in_region intake $intake_box $intake_members]
puts [format "place: intake fence holds %d cells, %.0f um2" \
    [llength $intake_members] [expr {$intake_area / double($dbu * $dbu)}]]

# PACKER CONTROL
# A level with a packer fence holds the packer's pointers, fill counters, output
# word and output registers at the east end of the band, beside the east hit stage
# and the frm_* pins, since frm_ready reaches the pop pointers and fill counters in
# the same cycle. The queue entries stay free.
set packer_regions {}
if {[info exists packer_fence_width] && $packer_fence_width > 0} {
    set packer_members [insts_matching \
        {^\\?u_packer\.(read_pointer_q|write_pointer_q|filled_q|reserved_q|word_q|output_data_q|output_valid_q)}]
    if {[llength $packer_members] != 58} {
        error "place: packer fence found [llength $packer_members] control registers, expected 58"
    }
    set packer_x1 [expr {[$core xMax] - $stage_width}]
    set packer_x0 [expr {$packer_x1 - round($packer_fence_width * $dbu)}]
    lappend packer_regions [place_in_region packer_control [list $packer_x0 $stage_y0 $packer_x1 [$core yMax]] \
        $packer_members]
    puts "place: packer fence holds [llength $packer_members] control registers"
}

# BANK CHANNELS
# The channels' wires can only leave them sideways, so nothing but the bank's own cells
# may be placed there: a fence in each channel holds the bank's registers, the tie cells
# of its macros and the write registers that drive its macros, and keeps other logic out.
set bank_regions {}
for {set bank 0} {$bank < 4} {incr bank} {
    set bank_pattern "^\\\\?g_bank\\\\?\\\[$bank\\\\?\\\]\\."
    set macro_boxes {}
    set members {}
    foreach inst [insts_matching $bank_pattern] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_boxes [$inst getBBox]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [regexp {^\\?u_intake\.wr_data} [[$other getInst] getName]]} {
                        lappend members [$other getInst]
                    }
                }
            }
        } else {
            lappend members $inst
        }
    }
    if {[llength $macro_boxes] != 2} {
        error "place: bank $bank has [llength $macro_boxes] macros, expected 2"
    }
    lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $macro_boxes] lower upper
    lappend members {*}[insts_matching "^tie_g_bank\\\\?\\\[$bank\\\\?\\\]\\."]
    set members [lsort -unique $members]
    set box [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    lappend bank_regions [place_in_region bank$bank $box $members]
    puts "place: channel fence of bank $bank holds [llength $members] cells"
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

source flow/gates.tcl

# The intake and channel fences and the blockage beside the intake serve global
# placement only: buffers and clock cells added later join no group, and legalization
# would push them out of a fence.
foreach region [list $intake_region {*}$bank_regions {*}$packer_regions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
odb::dbBlockage_destroy $intake_keepout

source flow/spares.tcl

# CHECKS
check_supplies
estimate_parasitics -placement
check_constraints $build_dir/reports/global_place_check_setup.rpt
report_wns
report_tns
write_db $build_dir/global_place.odb
