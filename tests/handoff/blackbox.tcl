set handoff_dir $::env(READBACK_HANDOFF)
set out_dir $::env(READBACK_OUT)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file join [file dirname [info script]] session.tcl]

set view ssu_${mode}_$corner
set core_clocks {hr clk_hr lr clk_lr shift clk_scan}
set core_ports {pkt_data[*] pkt_valid frm_ready pkt_ready frm_data[*] frm_valid}
if {![dict exists $core_clocks $mode]} {
    puts "FAIL unknown mode $mode"
    exit 1
}
set core_clock [dict get $core_clocks $mode]

# Only the first ten misses of a kind are printed, and the rest are counted.
set hidden [dict create]
proc miss_of {kind text} {
    global failures printed hidden
    dict incr printed $kind
    if {[dict get $printed $kind] <= 10} {
        miss $text
    } else {
        incr failures
        dict incr hidden $kind
    }
}

# ABSTRACT AND TIMING VIEW
read_lef $platform/lef/sg13g2_tech.lef
read_lef $handoff_dir/ssu.lef
quiet "Liberty $view" { read_liberty $handoff_dir/$view.lib }
set master [[ord::get_db] findMaster ssu]
if {$master eq "NULL"} {
    puts "FAIL the LEF has no macro ssu"
    exit 1
}
set libraries [lmap library [get_libs *] { get_name $library }]
if {$libraries ne [list $view]} {
    miss "$view.lib holds the libraries {$libraries}, not $view"
}

# PINS
# Every signal pin of the abstract is a pin of the timing view, in the same direction.
set lef_pins [dict create]
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}
set lib_pins [dict create]
foreach pin [get_lib_pins ssu/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
        miss "pin $name of the LEF is not in the Liberty"
    } elseif {[dict get $lib_pins $name] ne $direction} {
        miss "pin $name is $direction in the LEF and [dict get $lib_pins $name] in the Liberty"
    }
}
dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
        miss "pin $name of the Liberty is not in the LEF"
    }
}
puts "pins: [dict size $lef_pins] signal pins in the LEF, [dict size $lib_pins] in the Liberty"

# TOP NETLIST
# One top port for each pin of the block, buses kept whole as the Liberty has them.
set buses [dict create]
dict for {name direction} $lef_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}
set top_file $out_dir/chip_top_${mode}_$corner.v
set channel [open $top_file w]
puts $channel "module chip_top ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $channel "  [dict get $bus_direction $base] $range$base;"
}
puts $channel "  ssu u_ssu ([join [lmap base [dict keys $buses] { string cat .$base ($base) }] {, }]);"
puts $channel "endmodule"
close $channel
quiet "link $view" {
    read_verilog $top_file
    link_design chip_top
}

# CLOCKS AND PORT DELAYS
# The clocks are those of the mode's own constraints, at the top ports of the same
# names. Each port is timed against every clock, and the clocks are unrelated, so
# only the arcs of the view count.
set sdc_name ssu_$mode.sdc
set channel [open $handoff_dir/$sdc_name]
set constraints [read $channel]
close $channel
set clock_count 0
foreach line [split $constraints \n] {
    if {[string match "create_clock *" $line]} {
        eval $line
        incr clock_count
    }
}
if {!$clock_count} {
    miss "$sdc_name creates no clock"
}
set clocks [all_clocks]
set clock_names [lmap clock $clocks { get_name $clock }]
if {$core_clock ni $clock_names} {
    puts "FAIL $sdc_name does not create the core clock $core_clock of mode $mode"
    exit 1
}
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks { list -group [get_name $clock] }]]
set clock_ports [lmap clock $clocks { get_name [get_property $clock sources] }]
set data_inputs [lmap port [get_ports -filter "direction == input" *] {
    expr {[get_name $port] in $clock_ports ? [continue] : $port}
}]
foreach clock $clocks {
    set_input_delay 0.0 -clock $clock -add_delay $data_inputs
    set_output_delay 0.0 -clock $clock -add_delay [get_ports -filter "direction == output" *]
}

# CLOCKS OF THE PORT DELAYS
# Each port with a delay in the mode's constraints, with the clocks it is timed against.
set delayed_ports [dict create]
foreach line [split $constraints \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} \
            $line -> side clock port]} {
        dict set delayed_ports $port $clock 1
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
        miss "unparsed port delay in $sdc_name: $line"
    }
}

# RELATED CLOCKS
# Every arc of the view that ends on a data pin starts at a clock pin, and its clock
# is the one that the mode's constraints time that port against. The core ports must
# be related to the mode's core clock and to nothing else.
set related [dict create]
foreach edge [get_timing_edges -of_objects [get_cells u_ssu]] {
    set from [get_property $edge from_pin]
    set to [get_property $edge to_pin]
    if {[get_name $to] in $clock_ports} continue
    if {[get_name $from] ni $clock_ports} {
        miss_of source "[get_full_name $to] has an arc from [get_full_name $from], which carries no clock of $sdc_name"
        continue
    }
    foreach clock [get_property $from clocks] {
        dict set related [get_name $to] [get_name $clock] 1
    }
}
set core_pins [lmap port [get_ports $core_ports] { get_name $port }]
if {![llength $core_pins]} {
    miss "no core pin found"
}
set core_right 0
foreach name $core_pins {
    set found [expr {[dict exists $related $name] ? [dict keys [dict get $related $name]] : {}}]
    if {$found eq [list $core_clock]} {
        incr core_right
    } else {
        miss_of core "core pin u_ssu/$name is related to {$found} in $view, not to $core_clock"
    }
}
set delayed_right 0
dict for {name expected} $delayed_ports {
    if {![dict exists $related $name]} continue
    set extra [lmap clock [dict keys [dict get $related $name]] {
        expr {[dict exists $expected $clock] ? [continue] : $clock}
    }]
    if {[llength $extra]} {
        miss_of delayed "u_ssu/$name is related to {$extra} in $view, but $sdc_name times it against {[dict keys $expected]}"
    } else {
        incr delayed_right
    }
}
puts "clocks: $core_right of [llength $core_pins] core pins related to $core_clock alone,\
    $delayed_right of [dict size $delayed_ports] ports with a delay related only to their clocks in $sdc_name"

# PATHS THROUGH THE BLOCK
# Every pin that an arc of the view reaches must carry a setup path at the top.
# Every port with a delay in the mode's constraints must have such an arc and a hold
# path too; the reset pins have neither delay nor hold check. The setup path through
# a core pin must be timed against the core clock.
set with_paths 0
set without_arcs {}
foreach pin [get_pins u_ssu/*] {
    set name [get_name $pin]
    if {$name in $clock_ports} continue
    if {![dict exists $related $name]} {
        if {[dict exists $delayed_ports $name]} {
            miss "u_ssu/$name has a port delay in $sdc_name but no arc in the Liberty"
        }
        lappend without_arcs $name
        continue
    }
    set setup [find_timing_paths -through $pin -path_delay max]
    if {![llength $setup]} {
        miss "no setup path through u_ssu/$name"
        continue
    }
    if {$name in $core_pins} {
        set path_clock [get_name [get_property [lindex $setup 0] endpoint_clock]]
        if {$path_clock ne $core_clock} {
            miss_of path "the setup path through u_ssu/$name is timed against $path_clock, not $core_clock"
            continue
        }
    }
    if {[dict exists $delayed_ports $name]} {
        if {![llength [find_timing_paths -through $pin -path_delay min]]} {
            miss "no hold path through u_ssu/$name"
            continue
        }
    }
    incr with_paths
}
puts "paths: $with_paths pins with paths through the block, [dict size $delayed_ports] ports with a delay\
    in $sdc_name, [llength $without_arcs] pins without arcs ([join $without_arcs { }])"
if {!$with_paths} {
    miss "no path through the block"
}
report_checks -path_delay max -through [get_pins u_ssu/*] -group_path_count 1 -format end -digits 3
report_checks -path_delay min -through [get_pins u_ssu/*] -group_path_count 1 -format end -digits 3

dict for {kind count} $hidden {
    puts "FAIL $count more misses of the kind $kind, not printed"
}
if {$failures} {
    puts "blackbox $view: $failures mismatches"
    exit 1
}
puts "blackbox $view: read back with $sdc_name"
