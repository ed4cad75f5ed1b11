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

proc judge {name value limit unit} {
    upvar passed passed failed failed figures figures
    lappend figures [format "FIGURE %s %.3f" $name $value]
    if {$value <= $limit} {
        incr passed
        lappend figures [format "PASS %s %.3f %s <= %.3f" $name $value $unit $limit]
    } else {
        incr failed
        lappend figures [format "FAIL %s %.3f %s > %.3f" $name $value $unit $limit]
    }
}

proc miss {text} {
    upvar failed failed problems problems
    incr failed
    lappend problems "FAIL $text"
}

set port_latency [dict create]
set sources {}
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
puts $report "Limits: skew $max_skew ns, insertion $max_insertion ns, port latency difference $max_port_delta ns"
foreach source [lsort -unique $sources] { puts $report "Parasitics $source" }
foreach line [concat $figures $problems] { puts $report $line }
puts $report "$passed passed, $failed failed"
close $report

foreach line [concat $figures $problems] { puts $line }
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
