set ::clock_tree_built 1
set from_db build/ssu/final.odb
if {[info exists ::env(CONE_LOCK_START)]} {
    set from_db $::env(CONE_LOCK_START)
}
source flow/load.tcl
set reports $build_dir/reports
file mkdir $reports $build_dir/final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START
# The change is made on the layout of the ordered masks and on nothing else.
set released_def_sha256 98f285a9d68f9743366090fc46011414611d54e43c530c38d734bb9720f759c2
write_def $build_dir/start.def
set start_sha256 [lindex [exec sha256sum $build_dir/start.def] 0]
if {$start_sha256 ne $released_def_sha256} {
    error "cone lock: the start is not release 1.0's final layout (DEF sha256 $start_sha256)"
}

# CUT POINT
# Found in the release netlist by eco/cone_lock/find_cut.py.
set cut_point [dict create]
set channel [open $build_dir/cut_point.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(cut|control_write) (\S+) driver } $line -> key net]
            || [regexp {^(packet_bit3) (\S+)$} $line -> key net]} {
        dict set cut_point $key $net
    }
}
close $channel
foreach key {cut control_write packet_bit3} {
    if {![dict exists $cut_point $key]} {
        error "cone lock: $build_dir/cut_point.txt gives no $key"
    }
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "cone lock: no net $name"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc micron {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

set cut_net [find_net [dict get $cut_point cut]]
set control_write_net [find_net [dict get $cut_point control_write]]
set packet_bit3_net [find_net [dict get $cut_point packet_bit3]]

# SPARE CELLS
# The lock flop is the spare flop nearest the cells that it joins (the cut, the
# control write and packet bit 3) among those hung on a leaf of the core tree; its
# gates are the nearest spares of their kinds.
set joined [list [driver $cut_net] [driver $control_write_net] [driver $packet_bit3_net]]
foreach iterm [loads $cut_net] {
    lappend joined [$iterm getInst]
}
set sum_x 0
set sum_y 0
foreach inst $joined {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set join_centre [list [expr {$sum_x / [llength $joined]}] [expr {$sum_y / [llength $joined]}]]

set core_root [[[[$block findInst u_scan_mux_core.u_drive] findITerm Y] getNet] getName]
set used {}
proc nearest_spare {master point {clock_pattern ""}} {
    global block used
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[lsearch -exact $used [$inst getName]] >= 0} continue
        if {$clock_pattern ne "" && ![string match $clock_pattern [[[$inst findITerm CLK] getNet] getName]]} continue
        set reach [distance $point [centre $inst]]
        if {$best eq "NULL" || $reach < $best_distance} {
            set best $inst
            set best_distance $reach
        }
    }
    if {$best eq "NULL"} {
        error "cone lock: no spare $master left"
    }
    lappend used [$best getName]
    return $best
}

set lock_flop [nearest_spare sg13g2_sdfrbpq_1 $join_centre "clknet_leaf_*_$core_root"]
set lock_point [centre $lock_flop]
set load_mux [nearest_spare sg13g2_mux2_1 $lock_point]
set cut_inverter [nearest_spare sg13g2_inv_4 $lock_point]
set cut_gate [nearest_spare sg13g2_nor2_2 $lock_point]

# RESET AND SCAN ENABLE LEAVES
# The buffer tree of a net, with the inverter pairs that repair put into it, is
# followed from its root. A leaf is a net of the root's polarity with other loads.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return X
    }
    if {[string match sg13g2_inv_* $master]} {
        return Y
    }
    return ""
}

proc buffer_tree {root_net} {
    set nets [list [list $root_net 0]]
    set leaves {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        set other_load 0
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set output [repeater $inst]
            if {$output eq "X"} {
                lappend nets [list [[$inst findITerm X] getNet] $inverted]
            } elseif {$output eq "Y"} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } else {
                set other_load 1
            }
        }
        if {$other_load && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc nearest_leaf {leaves point pin_name with_room} {
    global max_clock_fanout
    set best NULL
    set best_distance 0
    foreach net $leaves {
        set pins [loads $net]
        if {$with_room && [llength $pins] >= $max_clock_fanout} continue
        set only_pin 1
        set reach -1
        foreach iterm $pins {
            set inst [$iterm getInst]
            if {[repeater $inst] eq "" && [[$iterm getMTerm] getName] ne $pin_name} {
                set only_pin 0
            }
            set here [distance $point [centre $inst]]
            if {$reach < 0 || $here < $reach} {
                set reach $here
            }
        }
        if {!$only_pin} continue
        if {$best eq "NULL" || $reach < $best_distance} {
            set best $net
            set best_distance $reach
        }
    }
    if {$best eq "NULL"} {
        error "cone lock: no $pin_name leaf found"
    }
    return [list $best $best_distance]
}

# A leaf with room is taken if it lies within the reach below. Otherwise the
# nearest leaf, which is at the fanout limit, hands its load nearest the lock flop
# to a spare buffer, which then drives that load and the lock flop.
set leaf_reach [expr {50 * $dbu}]
set leaf_buffers {}
proc leaf_for {leaves point pin_name} {
    global leaf_reach leaf_buffers
    lassign [nearest_leaf $leaves $point $pin_name 1] leaf reach
    if {$reach <= $leaf_reach} {
        return [list $leaf $reach NULL]
    }
    lassign [nearest_leaf $leaves $point $pin_name 0] leaf reach
    set moved NULL
    set moved_distance 0
    foreach iterm [loads $leaf] {
        if {[[$iterm getMTerm] getName] ne $pin_name} continue
        set here [distance $point [centre [$iterm getInst]]]
        if {$moved eq "NULL" || $here < $moved_distance} {
            set moved $iterm
            set moved_distance $here
        }
    }
    if {$moved eq "NULL"} {
        error "cone lock: leaf [$leaf getName] has no $pin_name pin to hand over"
    }
    set buffer [nearest_spare sg13g2_buf_4 $point]
    lappend leaf_buffers [list $buffer $leaf $moved]
    return [list $leaf $reach $buffer]
}

# The control register's reset net leads back to the reset synchronizer of the core.
set reset_net NULL
foreach inst [$block getInsts] {
    if {[string match u_pkt_rx.rate_q* [$inst getName]]} {
        set reset_net [[$inst findITerm RESET_B] getNet]
    }
}
set inverted 0
while {[repeater [driver $reset_net]] ne ""} {
    if {[repeater [driver $reset_net]] eq "Y"} {
        set inverted [expr {!$inverted}]
    }
    set reset_net [[[driver $reset_net] findITerm A] getNet]
}
if {$inverted} {
    error "cone lock: the reset of the control register is inverted from its root"
}
set reset_root [driver $reset_net]
lassign [leaf_for [buffer_tree $reset_net] $lock_point RESET_B] reset_leaf reset_reach reset_buffer

set scan_enable_net [[$block findBTerm scan_en] getNet]
lassign [leaf_for [buffer_tree $scan_enable_net] $lock_point SCE] scan_leaf scan_reach scan_buffer

# CHAIN LINK
# The lock flop goes between the two neighbours of a core chain (2 to 7) that it
# lengthens least.
set chains {}
set chain_file [open build/ssu/scan_chains.txt]
set chain -1
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain (\d+) (\d+)} $line -> chain length]} {
        dict set chains $chain {}
    } elseif {$line ne ""} {
        dict lappend chains $chain $line
    }
}
close $chain_file
set best_cost -1
foreach chain {2 3 4 5 6 7} {
    set flops [dict get $chains $chain]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set before [$block findInst [lindex $flops $index]]
        set after [$block findInst [lindex $flops [expr {$index + 1}]]]
        if {$before eq "NULL" || $after eq "NULL"} {
            error "cone lock: chain $chain names a flop that the layout lacks"
        }
        set before_point [centre $before]
        set after_point [centre $after]
        set cost [expr {[distance $before_point $lock_point] + [distance $lock_point $after_point]
                        - [distance $before_point $after_point]}]
        if {$best_cost < 0 || $cost < $best_cost} {
            set best_cost $cost
            set link [list $chain $index $before $after]
        }
    }
}
lassign $link link_chain link_index link_before link_after
set link_net [[$link_after findITerm SCD] getNet]
if {[driver $link_net] ne $link_before} {
    puts "cone lock: the link into [$link_after getName] is driven by [[driver $link_net] getName]"
}

# CONNECTIONS
# Each used spare leaves its tie nets. Every net whose pins change loses its wires.
set touched {}
proc touch {net} {
    global touched
    if {[lsearch -exact $touched [$net getName]] < 0} {
        lappend touched [$net getName]
    }
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

set used_cells [list $lock_flop $load_mux $cut_inverter $cut_gate]
foreach record $leaf_buffers {
    lappend used_cells [lindex $record 0]
}
foreach inst $used_cells {
    $inst setDoNotTouch 0
}
set lock_net [new_net u_pkt_rx.lock_q]
set lock_next_net [new_net u_pkt_rx.lock_next]
set cut_inverted_net [new_net u_pkt_rx.cone_write_n]
set cone_write_net [new_net u_pkt_rx.cone_write]

# leaf buffers
foreach record $leaf_buffers {
    lassign $record buffer leaf moved
    set buffered_net [new_net [$leaf getName]_lock]
    reconnect $buffer A $leaf
    reconnect $buffer X $buffered_net
    reconnect [$moved getInst] [[$moved getMTerm] getName] $buffered_net
}
foreach {variable buffer} [list reset_leaf $reset_buffer scan_leaf $scan_buffer] {
    if {$buffer ne "NULL"} {
        set $variable [[$buffer findITerm X] getNet]
    }
}

# lock register with its load multiplexer
reconnect $lock_flop Q $lock_net
reconnect $lock_flop D $lock_next_net
reconnect $lock_flop RESET_B $reset_leaf
reconnect $lock_flop SCE $scan_leaf
reconnect $load_mux X $lock_next_net
reconnect $load_mux A0 $lock_net
reconnect $load_mux A1 $packet_bit3_net
reconnect $load_mux S $control_write_net

# chain link
reconnect $lock_flop SCD $link_net
reconnect $link_after SCD $lock_net

# cut of the cone-entry write enable
set cut_loads [loads $cut_net]
reconnect $cut_inverter A $cut_net
reconnect $cut_inverter Y $cut_inverted_net
reconnect $cut_gate A $cut_inverted_net
reconnect $cut_gate B $lock_net
reconnect $cut_gate Y $cone_write_net
foreach iterm $cut_loads {
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] $cone_write_net
}

# The tie nets keep their remaining spare inputs and their do-not-touch mark.
foreach name $touched {
    set net [find_net $name]
    if {[string match spare_*_low* $name]} {
        if {![llength [loads $net]]} {
            error "cone lock: tie net $name is left without a load"
        }
        $net setDoNotTouch 1
    }
}
foreach inst $used_cells {
    $inst setDoNotTouch 1
}

# ROUTE
global_route -start_incremental
foreach name $touched {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/cone_lock_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $reports/cone_lock_antennas.rpt]
detailed_route -check_only -output_drc $reports/cone_lock_check_drc.rpt

# OUTPUTS
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $build_dir/final.odb
write_def $build_dir/final/ssu.def
write_verilog -remove_cells $fill_cells $build_dir/final/ssu.v

# CHAIN FILE
dict set chains $link_chain [linsert [dict get $chains $link_chain] [expr {$link_index + 1}] [$lock_flop getName]]
set channel [open $build_dir/scan_chains.txt w]
dict for {chain flops} $chains {
    puts $channel "chain $chain [llength $flops]"
    foreach flop $flops {
        puts $channel $flop
    }
}
close $channel

# REPORT
set channel [open $reports/cone_lock.rpt w]
puts $channel "start DEF sha256 $start_sha256"
puts $channel "centre of the joined cells [micron [lindex $join_centre 0]] [micron [lindex $join_centre 1]] um"
set roles [list lock_flop $lock_flop load_mux $load_mux cut_inverter $cut_inverter cut_gate $cut_gate]
foreach record $leaf_buffers {
    lappend roles leaf_buffer [lindex $record 0]
}
foreach {role inst} $roles {
    lassign [centre $inst] x y
    puts $channel "cell $role [$inst getName] [[$inst getMaster] getName] at [micron $x] [micron $y] um"
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            puts $channel "pin [$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
        }
    }
}
puts $channel "clock [[[$lock_flop findITerm CLK] getNet] getName] (unchanged)"
puts $channel "reset root [$reset_root getName], lock flop on [$reset_leaf getName] ([llength [loads $reset_leaf]] loads), leaf at [micron $reset_reach] um"
puts $channel "scan_en lock flop on [$scan_leaf getName] ([llength [loads $scan_leaf]] loads), leaf at [micron $scan_reach] um"
foreach record $leaf_buffers {
    lassign $record buffer leaf moved
    puts $channel "leaf buffer [$buffer getName] on [$leaf getName] ([llength [loads $leaf]] loads), takes [[$moved getInst] getName]/[[$moved getMTerm] getName]"
}
puts $channel "chain $link_chain: [$link_before getName] -> [$lock_flop getName] -> [$link_after getName], [micron $best_cost] um longer"
puts $channel "cut [$cut_net getName] driven by [[driver $cut_net] getName], its former loads now on [$cone_write_net getName]"
puts $channel "pin [$link_after getName]/SCD [$lock_net getName]"
foreach iterm $cut_loads {
    puts $channel "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$cone_write_net getName]"
}
puts $channel "nets rerouted [llength $touched]: [lsort $touched]"
puts $channel "antenna violations $antenna_count"
close $channel
puts [string trim [read [open $reports/cone_lock.rpt]]]
if {$antenna_count > 0} {
    error "cone lock: $antenna_count antenna violations on the new wires, see $reports/cone_lock_antennas.rpt"
}
