# HIT-BUS BAND AFTER GLOBAL ROUTE
# The hit bus's west-to-east guides fill the north band above the macro columns.
# Every other net whose guides reach both below and above the band's south edge
# crosses into it, and is counted against the upright tracks of Metal2 and Metal4
# along that edge outside the macro columns, less the share that the global route
# keeps back.
proc count_band_crossings {report_file} {
    global route_layer_adjustments macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    set bus_nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^\\?u_hit_pipe\.stage1_q} [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL"} {
            dict set bus_nets [$net getName] $net
        }
    }
    if {[dict size $bus_nets] != 128} {
        error "band: found [dict size $bus_nets] hit-bus nets, expected 128"
    }

    set band_low ""
    set band_high ""
    dict for {name net} $bus_nets {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {Metal3 Metal5}} continue
            set box [$guide getBox]
            set band_low [expr {$band_low eq "" ? [$box yMin] : min($band_low, [$box yMin])}]
            set band_high [expr {$band_high eq "" ? [$box yMax] : max($band_high, [$box yMax])}]
        }
    }
    if {$band_low eq ""} {
        error "band: the hit-bus nets have no guides on Metal3 or Metal5"
    }

    # The edge is the top of the macro columns, and its open stretches lie between them.
    set edge 0
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set edge [expr {max($edge, [$box yMax])}]
            lappend columns [list [$box xMin] [$box xMax]]
        }
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set open_width 0
    set step [expr {round(0.48 * $dbu)}]
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
        set free 1
        foreach span $columns {
            lassign $span x0 x1
            if {$x >= $x0 - $halo && $x < $x1 + $halo} {
                set free 0
                break
            }
        }
        incr open_width [expr {$free * $step}]
    }
    set crossing 0
    set groups [dict create]
    foreach net [$block getNets] {
        if {[dict exists $bus_nets [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set low ""
        set high ""
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
            set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
        }
        if {$low eq "" || $low >= $edge || $high <= $edge} continue
        incr crossing
        set driver "ports"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set name [[$iterm getInst] getName]
            if {[$net getSigType] eq "CLOCK" || [string match clkbuf* $name]} {
                set driver "clock trees"
            } elseif {![regexp {^\\?((u|g)_[a-z_]+)} $name -> driver]} {
                set driver "unnamed logic and buffers"
            }
        }
        dict incr groups $driver
    }

    # Free upright tracks: the core's width over the pitch, less the share that the
    # global route keeps back on each layer.
    set tracks 0
    set free_tracks 0.0
    foreach layer {Metal2 Metal4} {
        set count [expr {$open_width / $step}]
        set share 0.0
        dict for {layers value} $route_layer_adjustments {
            if {$layers eq $layer || ($layer eq "Metal4" && $layers eq "Metal4-Metal5")} {
                set share $value
            }
        }
        incr tracks $count
        set free_tracks [expr {$free_tracks + $count * (1.0 - $share)}]
    }

    set channel [open $report_file w]
    puts $channel [format "hit-bus guides y %.2f to %.2f um; %d nets cross the band's south edge at y %.2f um, against %d upright tracks on Metal2 and Metal4 beside the macro columns (%.0f free at global route)" \
        [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}] $crossing [expr {$edge / double($dbu)}] $tracks $free_tracks]
    foreach {driver count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $groups]] {
        puts $channel [format "  %-24s %5d" $driver $count]
    }
    close $channel
    puts [string trim [read [open $report_file]]]
}
