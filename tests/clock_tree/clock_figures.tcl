if {[llength $argv] >= 1 && [lindex $argv 0] eq "summary"} {
    set step summary
} else {
    set step measure
}

# LIMITS
set max_skew 0.6                    ;# ns, every tree
set max_insertion 2.7               ;# ns, block clock pin to every sink
set max_port_delta 0.150            ;# ns, frm_* and pkt_ready registers, hr against lr
set macros_per_tree 8

set modes {hr lr shift}
set corners {slow fast}
set core_clocks [dict create hr clk_hr lr clk_lr shift clk_scan]
set bx_clocks [dict create hr clk_bx lr clk_bx shift clk_scan]
set tree_roots [dict create core u_scan_mux_core.u_mux/Y bx u_scan_mux_bx.u_mux/Y]
set tree_macro_pins [dict create core B_CLK bx A_CLK]

if {$step eq "measure"} {
    source [file join [file dirname [info script]] .. clock clock_gates.tcl]
    source [file join [file dirname [info script]] read_layout.tcl]

    # ARRIVALS
    # The rise at each sink from the clock's rising edge, early and late, in ns.
    proc clock_arrival {pin clock} {
        set text [sta::with_output_to_variable report [list report_arrival -digits 6 $pin]]
        set found {}
        foreach line [split $report \n] {
            if {[regexp "^\\s*\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late]} {
                if {[string is double -strict $early] && [string is double -strict $late]} {
                    set found [list $early $late]
                }
            }
        }
        return $found
    }

    # PORT REGISTERS
    # The first registers met from a net through logic, against the signal flow
    # (input) or with it (output)
    proc next_registers {net direction} {
        set far_side [dict get {input output output input} $direction]
        set found {}
        set visited [dict create]
        set front [list $net]
        while {[llength $front]} {
            set net [lindex $front end]
            set front [lrange $front 0 end-1]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == $far_side"] {
                set instance [get_cells -of_objects $pin]
                set name [get_full_name $instance]
                if {[dict exists $visited $name]} continue
                dict set visited $name 1
                if {[is_sequential $instance]} {
                    lappend found $instance
                    continue
                }
                foreach onward [get_pins -of_objects $instance -filter "direction == $direction"] {
                    set next [get_nets -quiet -of_objects $onward]
                    if {$next ne ""} { lappend front $next }
                }
            }
        }
        return $found
    }

    # MEASURE
    file mkdir $out_dir
    set record [open $out_dir/${mode}_$corner.arrivals w]
    puts $record "parasitics $parasitics"
    puts $record "def $def_file"

    set annotation_file $out_dir/${mode}_${corner}_annotation.rpt
    report_parasitic_annotation -report_unannotated > $annotation_file
    set channel [open $annotation_file]
    set annotation [read $channel]
    close $channel
    set unannotated {}
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\S+/\S+)\s*$} $line -> pin]} { lappend unannotated [string map {\\ {}} $pin] }
    }

    # TREES
    # Each tree is traced from its scan mux output through buffers, inverters and
    # clock gates, whatever their names. A sequential cell reached on any pin but its
    # clock stops the trace and is listed, since its arrival would not be a clock
    # latency. Sinks behind a clock gate of registers (u_clk_gate) are marked.
    set clocks [dict create core [dict get $core_clocks $mode] bx [dict get $bx_clocks $mode]]
    dict for {tree root} $tree_roots {
        set clock [dict get $clocks $tree]
        lassign [trace_clock $root 0] sinks gates others drivers gated_pins
        set behind_gate [dict create]
        foreach pin $gated_pins {
            dict set behind_gate $pin 1
        }
        puts $record "tree $tree $clock [llength $sinks]"
        foreach name $others {
            puts $record "other $tree $name"
        }
        set bare [lmap driver $drivers {
            expr {[get_full_name $driver] in $unannotated ? [get_full_name $driver] : [continue]}
        }]
        if {[llength $bare]} {
            puts $record "unannotated $tree [llength $bare] [lindex $bare 0]"
        }
        foreach pin $sinks {
            set gated [dict exists $behind_gate $pin]
            set arrival [clock_arrival $pin $clock]
            if {[llength $arrival] != 2} {
                puts $record "unmeasured $tree [get_full_name $pin]"
                continue
            }
            set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macro" : "register"}]
            puts $record "sink $tree [get_full_name $pin] $kind [join $arrival] $gated"
        }
    }

    proc port_net {port} {
        [[sta::get_port_pin $port] term] net
    }
    set port_registers {}
    foreach port [get_ports {frm_data[*] frm_valid pkt_ready}] {
        lappend port_registers {*}[next_registers [port_net $port] input]
    }
    lappend port_registers {*}[next_registers [port_net [get_ports frm_ready]] output]
    set names [lsort -unique [lmap instance $port_registers { get_full_name $instance }]]
    puts $record "port_registers [llength $names]"
    foreach name $names {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            if {[get_property $pin is_register_clock]} {
                puts $record "port_register [get_full_name $pin]"
            }
        }
    }

    # READ CLOCKS
    # In hr at the slow corner, each macro's B_CLK against the registers on its data
    # pins. The derated lead is the early rise at a register's clock pin less the late
    # rise at B_CLK, plus the credit that the timer gives back on the part of the
    # tree that both share, up to the output of their last common cell.
    if {$mode eq "hr" && $corner eq "slow"} {
        set clock [dict get $clocks core]
        set femtofarads [expr {[sta::unit_scale capacitance] / 1e-15}]
        foreach macro [lsort -dictionary [lmap cell [get_cells -filter "is_memory == 1" *] { get_full_name $cell }]] {
            set read_clock [get_pins $macro/B_CLK]
            set clock_edges [clock_arrival $read_clock $clock]
            if {[llength $clock_edges] != 2} {
                puts $record "unread $macro no rising-edge arrival at B_CLK"
                continue
            }
            set clock_stages [lmap stage [clock_path $read_clock $clock] { get_full_name [lindex $stage 1] }]
            set slew [expr {max([get_property $read_clock slew_max_rise], [get_property $read_clock slew_max_fall])}]
            set heaviest {}
            set earliest {}
            set registers 0
            foreach data [get_pins $macro/B_DOUT*] {
                set net [get_nets -of_objects $data]
                set load [expr {[net_load $net] * $femtofarads}]
                if {$heaviest eq "" || $load > [lindex $heaviest 1]} { set heaviest [list [get_full_name $data] $load] }
                set data_registers [next_registers $net output]
                if {![llength $data_registers]} {
                    puts $record "unread $macro [get_full_name $data] drives no register"
                }
                foreach register $data_registers {
                    set register_clock [get_pins -of_objects $register -filter "is_register_clock == 1"]
                    set edges [clock_arrival $register_clock $clock]
                    if {[llength $register_clock] != 1 || [llength $edges] != 2} {
                        puts $record "unread $macro no rising-edge arrival at the clock pin of [get_full_name $register]"
                        continue
                    }
                    incr registers
                    set common ""
                    set credit 0.0
                    foreach stage [clock_path $register_clock $clock] shared $clock_stages {
                        set output [get_full_name [lindex $stage 1]]
                        if {$output ne $shared} break
                        set common $output
                    }
                    if {$common ne ""} {
                        lassign [clock_arrival [get_pins $common] $clock] common_early common_late
                        set credit [expr {$common_late - $common_early}]
                    }
                    set lead [expr {[lindex $edges 0] - [lindex $clock_edges 1] + $credit}]
                    if {$earliest eq "" || $lead < [lindex $earliest 0]} {
                        set earliest [list $lead [get_full_name $register_clock] [lindex $edges 0] $common $credit]
                    }
                }
            }
            if {$earliest eq ""} {
                puts $record "unread $macro no register on its data pins"
                continue
            }
            lassign $earliest lead register_pin register_early common credit
            puts $record [join [list read $macro [format %.6f $lead] [format %.6f [lindex $clock_edges 1]] \
                $register_pin [format %.6f $register_early] [expr {$common eq "" ? "port" : $common}] \
                [format %.6f $credit] $registers [format %.6f $slew] [lindex $heaviest 0] [format %.3f [lindex $heaviest 1]]]]
        }
    }
    puts $record "end"
    close $record
    exit 0
}

# SUMMARY
# Every number below is the late arrival of the rising clock edge, with the
# mode's derates, so skew and insertion are both taken on the slower side.
set out_dir [lindex $argv 1]
set passed 0
set failed 0
set problems {}
set rows {}
set figures {}

# A figure against its limit, at most (<=) or at least (>=), with the place it was
# taken where one is given
proc judge_figure {name value limit unit sense digits {at ""}} {
    global passed failed figures
    set shown [format %.${digits}f $value]
    lappend figures "FIGURE $name $shown"
    set met [expr {$sense eq "<=" ? $value <= $limit : $value >= $limit}]
    set missed [dict get {<= > >= <} $sense]
    set text [format "%s %s %s %s %.3f" $name $shown $unit [expr {$met ? $sense : $missed}] $limit]
    if {$at ne ""} { append text " at $at" }
    if {$met} {
        incr passed
        lappend figures "PASS $text"
    } else {
        incr failed
        lappend figures "FAIL $text"
    }
}

proc judge {name value limit unit} {
    judge_figure $name $value $limit $unit <= 3
}

proc miss {text} {
    upvar failed failed problems problems
    incr failed
    lappend problems "FAIL $text"
}

set port_latency [dict create]
set sources {}
set read_rows {}
foreach mode $modes {
    foreach corner $corners {
        set file $out_dir/${mode}_$corner.arrivals
        if {![file exists $file]} {
            miss "$mode $corner: no arrivals ($file)"
            continue
        }
        set channel [open $file]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        if {[lindex $lines end] ne "end"} {
            miss "$mode $corner: arrivals file is cut short"
            continue
        }
        set sinks [dict create core {} bx {}]
        set expected [dict create]
        set ports {}
        foreach line $lines {
            switch -- [lindex $line 0] {
                parasitics { lappend sources "$mode $corner: [lindex $line 1]" }
                def - end - port_registers {}
                tree { dict set expected [lindex $line 1] [lindex $line 3] }
                sink { dict lappend sinks [lindex $line 1] [lrange $line 2 end] }
                port_register { lappend ports [lindex $line 1] }
                read {
                    if {[llength $line] != 12 || ![string is double -strict [lindex $line 2]]} {
                        miss "$mode $corner: unparsed read clock line '$line'"
                    } else {
                        lappend read_rows [lrange $line 1 end]
                    }
                }
                unread { miss "$mode $corner: read clock of [lindex $line 1]: [lrange $line 2 end]" }
                other { miss "$mode $corner [lindex $line 1]: clock reaches a non-clock pin of [lindex $line 2]" }
                unmeasured { miss "$mode $corner [lindex $line 1]: no rising-edge arrival at [lindex $line 2]" }
                unannotated { miss "$mode $corner [lindex $line 1]: [lindex $line 2] nets without parasitics, such as the one of [lindex $line 3]" }
                default { miss "$mode $corner: unparsed line '$line'" }
            }
        }

        dict for {tree pins} $sinks {
            set label ${tree}_${mode}_$corner
            if {![dict exists $expected $tree] || [dict get $expected $tree] == 0} {
                miss "$label: the tree has no sinks"
                continue
            }
            if {[llength $pins] != [dict get $expected $tree]} {
                miss "$label: [llength $pins] of [dict get $expected $tree] sinks measured"
            }
            set macro_pin [dict get $tree_macro_pins $tree]
            set macros 0
            set wrong_macros 0
            set low {}
            set high {}
            set gated_sinks 0
            foreach sink $pins {
                lassign $sink pin kind early late gated
                if {![string is double -strict $late] || $gated ni {0 1}} {
                    miss "$label: unparsed arrival '$sink'"
                    continue
                }
                incr gated_sinks $gated
                if {$kind eq "macro"} {
                    if {[string match */$macro_pin $pin]} { incr macros } else { incr wrong_macros }
                }
                if {$low eq "" || $late < [lindex $low 1]} { set low [list $pin $late] }
                if {$high eq "" || $late > [lindex $high 1]} { set high [list $pin $late] }
                if {$tree eq "core"} { dict set port_latency $mode $corner $pin $late }
            }
            if {$macros != $macros_per_tree || $wrong_macros} {
                miss "$label: $macros $macro_pin pins and $wrong_macros other macro clock pins on the tree"
            }
            if {$low eq ""} continue
            set skew [expr {[lindex $high 1] - [lindex $low 1]}]
            set insertion [lindex $high 1]
            judge clock_skew_${label}_ns $skew $max_skew ns
            judge clock_insertion_${label}_ns $insertion $max_insertion ns
            lappend rows [list $mode $corner $tree [llength $pins] $gated_sinks $macros \
                [lindex $low 1] [lindex $high 1] $skew [lindex $low 0] [lindex $high 0]]
        }
        dict set port_latency $mode $corner ports $ports
    }
}

# PORT REGISTERS, HR AGAINST LR
set port_rows {}
foreach corner $corners {
    if {![dict exists $port_latency hr $corner ports] || ![dict exists $port_latency lr $corner ports]} {
        miss "port registers $corner: hr or lr not measured"
        continue
    }
    set hr_ports [lsort [dict get $port_latency hr $corner ports]]
    set lr_ports [lsort [dict get $port_latency lr $corner ports]]
    if {![llength $hr_ports] || $hr_ports ne $lr_ports} {
        miss "port registers $corner: [llength $hr_ports] in hr and [llength $lr_ports] in lr, not the same set"
        continue
    }
    set worst {}
    foreach pin $hr_ports {
        if {![dict exists $port_latency hr $corner $pin] || ![dict exists $port_latency lr $corner $pin]} {
            miss "port registers $corner: $pin is not on the core tree in both hr and lr"
            continue
        }
        set delta [expr {[dict get $port_latency lr $corner $pin] - [dict get $port_latency hr $corner $pin]}]
        if {$worst eq "" || abs($delta) > abs([lindex $worst 1])} { set worst [list $pin $delta] }
    }
    if {$worst eq ""} continue
    judge port_latency_delta_${corner}_ns [expr {abs([lindex $worst 1])}] $max_port_delta ns
    lappend port_rows [list $corner [llength $hr_ports] [lindex $worst 1] [lindex $worst 0]]
}

# READ CLOCKS
# Each macro's derated lead against the bar of the read path, and the slew and load
# that the bar assumes. A level whose settings plan no lead gets them as information.
source [file join [file dirname [info script]] .. level_settings.tcl]
set read_limits [dict create]
set limits_file [file join [file dirname [info script]] .. clock read_lead.txt]
if {[catch {open $limits_file} channel]} {
    miss "no read-path limits: $channel"
} else {
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
            dict set read_limits {*}$line
        } elseif {[llength $line]} {
            miss "unparsed line '$line' in $limits_file"
        }
    }
    close $channel
}
set read_judged [expr {[string is double -strict $read_clock_lead] && $read_clock_lead > 0}]
set read_notes {}

# The leads are shown to 0.1 ps, so that one just under the bar reads as such.
proc read_item {name value limit unit sense at} {
    global read_judged read_notes read_clock_lead
    set digits [expr {$unit eq "ns" ? 4 : 3}]
    if {$read_judged} {
        judge_figure $name $value $limit $unit $sense $digits $at
    } else {
        lappend read_notes [format "INFO %s %.${digits}f %s, limit %s %.3f at %s (not judged: read_clock_lead %s)" \
            $name $value $unit $sense $limit $at $read_clock_lead]
    }
}

if {![llength $read_rows]} {
    miss "hr slow: no read clock measured"
} elseif {[llength $read_rows] != $macros_per_tree} {
    miss "hr slow: [llength $read_rows] read clocks measured, not $macros_per_tree"
}
foreach name {min_lead_ns max_clock_slew_ns max_dout_load_ff} {
    if {![dict exists $read_limits $name]} {
        miss "no $name in $limits_file"
        set read_rows {}
    }
}
set slowest {}
set heaviest {}
foreach row $read_rows {
    lassign $row macro lead clock_late register register_early common credit registers slew load_pin load
    if {![regexp {g_bank\[(\d+)\]\.u_bank\.u_sram_(\w+)\.u_macro} $macro -> bank half]} {
        miss "read clock of $macro: no bank macro"
        continue
    }
    read_item read_lead_bank${bank}_${half}_ns $lead [dict get $read_limits min_lead_ns] ns >= $register
    if {$slowest eq "" || $slew > [lindex $slowest 1]} { set slowest [list $macro/B_CLK $slew] }
    if {$heaviest eq "" || $load > [lindex $heaviest 1]} { set heaviest [list $load_pin $load] }
}
if {$slowest ne ""} {
    read_item read_clock_slew_ns [lindex $slowest 1] [dict get $read_limits max_clock_slew_ns] ns <= [lindex $slowest 0]
    read_item read_dout_load_ff [lindex $heaviest 1] [dict get $read_limits max_dout_load_ff] fF <= [lindex $heaviest 0]
}

# REPORT
set report [open $out_dir/figures.txt w]
puts $report "Clock trees: late arrival of the rising edge at every sink (ns)"
puts $report [format "%-6s %-5s %-5s %6s %6s %7s %8s %8s %7s  %s" mode corner tree sinks gated srams earliest latest skew "earliest sink / latest sink"]
foreach row $rows {
    lassign $row mode corner tree count gated macros low high skew low_pin high_pin
    puts $report [format "%-6s %-5s %-5s %6d %6d %7d %8.3f %8.3f %7.3f  %s / %s" \
        $mode $corner $tree $count $gated $macros $low $high $skew $low_pin $high_pin]
}
puts $report ""
puts $report "Core-clock latency at the frm_* and pkt_ready registers, lr minus hr (ns)"
puts $report [format "%-5s %9s %9s  %s" corner registers worst "register"]
foreach row $port_rows {
    lassign $row corner count delta pin
    puts $report [format "%-5s %9d %9.3f  %s" $corner $count $delta $pin]
}
puts $report ""
puts $report "Read clocks in hr at the slow corner: derated lead over the earliest register on the data pins (ns)"
puts $report [format "%-40s %7s %9s %8s %8s %9s %6s %9s  %s" macro lead "B_CLK" register credit "slew" regs "load fF" \
    "earliest register / last common cell"]
foreach row $read_rows {
    lassign $row macro lead clock_late register register_early common credit registers slew load_pin load
    puts $report [format "%-40s %7.3f %9.3f %8.3f %8.3f %9.3f %6d %9.2f  %s / %s" \
        $macro $lead $clock_late $register_early $credit $slew $registers $load $register $common]
}
puts $report ""
puts $report "Limits: skew $max_skew ns, insertion $max_insertion ns, port latency difference $max_port_delta ns"
if {[dict size $read_limits]} {
    puts $report "Read clocks: derated lead >= [dict get $read_limits min_lead_ns] ns, B_CLK slew <=\
        [dict get $read_limits max_clock_slew_ns] ns, B_DOUT load <= [dict get $read_limits max_dout_load_ff] fF,\
        [expr {$read_judged ? "judged" : "not judged"}] at read_clock_lead $read_clock_lead of level $level"
}
foreach source [lsort -unique $sources] { puts $report "Parasitics $source" }
foreach line [concat $figures $read_notes $problems] { puts $report $line }
puts $report "$passed passed, $failed failed"
close $report

foreach line [concat $figures $read_notes $problems] { puts $line }
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
