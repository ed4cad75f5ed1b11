set ::clock_tree_built 1
set from_db $::env(SSU_BUILD)/route.odb
source flow/load.tcl
set reports $build_dir/reports
set eco_dir $build_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# MODES AND CORNERS
source flow/timing.tcl
load_scenes
set scenes [lmap scene [get_scenes] { get_name $scene }]

# EXTRACTED WIRES
# The kit's one set of extraction rules serves every scene.
proc extract_wires {name} {
    global platform eco_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco_dir/$name.spef
    read_spef $eco_dir/$name.spef
}

proc timing_figures {} {
    global scenes
    set figures {}
    foreach scene $scenes {
        dict set figures $scene [list [worst_slack $scene max] [negative_sum $scene max] \
            [worst_slack $scene min] [negative_sum $scene min]]
    }
    return $figures
}

proc electrical_count {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]
}

proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $cells
}

extract_wires route
set timing_before [timing_figures]
set electrical_before [electrical_count]
set cells_before [cell_snapshot]

# REPAIR
# Only what misses is repaired: setup and the electrical limits to zero, hold to a
# small margin for the difference between this extraction and the sign-off's.
set eco_hold_margin 0.03
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# CHANGES
set cells_after [cell_snapshot]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name record} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $record 0]} {
        lappend resized $name
    } elseif {[lindex [dict get $cells_before $name] 1] ne [lindex $record 1]} {
        lappend moved $name
    }
}
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
    }
}
set changed [concat $added $resized $moved]

# INCREMENTAL ROUTE
# Cells that the repair left alone are locked while the new ones are legalized, and
# every net that touches a changed cell loses its wires, so the router draws it again.
set touched_nets {}
set locked {}
set changed_names [dict create]
foreach name $changed {
    dict set changed_names $name 1
}
if {[llength $changed] || [llength $removed]} {
    foreach inst [$block getInsts] {
        if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose -report_file_name $reports/eco_check_placement.rpt

    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched_nets [$net getName] 1
            }
        }
    }
    foreach name $removed {
        foreach net_name [lindex [dict get $cells_before $name] 2] {
            if {[$block findNet $net_name] ne "NULL"} {
                dict set touched_nets $net_name 1
            }
        }
    }
    foreach net_name [dict keys $touched_nets] {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
check_supplies

if {[dict size $touched_nets]} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
        repair_antennas sg13g2_antennanp
        check_supplies
        detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    }
    extract_wires eco
}
check_antennas -report_file $reports/eco_antennas.rpt
set timing_after [timing_figures]
set electrical_after [electrical_count]

# REPORT
set channel [open $reports/eco.rpt w]
puts $channel [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [dict size $touched_nets]]
puts $channel [format "electrical violations before %d, after %d" $electrical_before $electrical_after]
puts $channel [format "%-10s %9s %9s %9s %9s   %9s %9s %9s %9s" scene \
    setup_wns setup_tns hold_wns hold_tns setup_wns setup_tns hold_wns hold_tns]
foreach scene $scenes {
    puts $channel [format "%-10s %9.3f %9.3f %9.3f %9.3f   %9.3f %9.3f %9.3f %9.3f" $scene \
        {*}[dict get $timing_before $scene] {*}[dict get $timing_after $scene]]
}
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name [lsort $names] {
        puts $channel "$label $name"
    }
}
close $channel
puts [string trim [read [open $reports/eco.rpt]]]

write_db $build_dir/eco.odb
