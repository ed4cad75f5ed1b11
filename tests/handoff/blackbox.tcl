set handoff_dir $::env(READBACK_HANDOFF)
set out_dir $::env(READBACK_OUT)
set corner $::env(READBACK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file join [file dirname [info script]] session.tcl]

# ABSTRACT AND TIMING VIEW
read_lef $platform/lef/sg13g2_tech.lef
read_lef $handoff_dir/ssu.lef
quiet "Liberty $corner" { read_liberty $handoff_dir/ssu_$corner.lib }
set master [[ord::get_db] findMaster ssu]
if {$master eq "NULL"} {
    puts "FAIL the LEF has no macro ssu"
    exit 1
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
set top_file $out_dir/chip_top_$corner.v
set channel [open $top_file w]
puts $channel "module chip_top ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $channel "  [dict get $bus_direction $base] $range$base;"
}
puts $channel "  ssu u_ssu ([join [lmap base [dict keys $buses] { string cat .$base ($base) }] {, }]);"
puts $channel "endmodule"
close $channel
quiet "link $corner" {
    read_verilog $top_file
    link_design chip_top
}

# CLOCKS AND PORT DELAYS
# The clocks are those of the main mode's constraints, at the top ports of the same
# names. Each port is timed against every clock, and the clocks are unrelated, so
# only the arcs of the view count.
set channel [open $handoff_dir/ssu_hr.sdc]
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
    miss "ssu_hr.sdc creates no clock"
}
set clocks [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks { list -group [get_name $clock] }]]
set clock_ports [lmap clock $clocks { get_name [get_property $clock sources] }]
set data_inputs [lmap port [get_ports -filter "direction == input" *] {
    expr {[get_name $port] in $clock_ports ? [continue] : $port}
}]
foreach clock $clocks {
    set_input_delay 0.0 -clock $clock -add_delay $data_inputs
    set_output_delay 0.0 -clock $clock -add_delay [get_ports -filter "direction == output" *]
}

# PATHS THROUGH THE BLOCK
# Every pin that an arc of the view reaches must carry a setup path at the top.
# Every port with a delay in the main mode's constraints must have such an arc and
# a hold path too; the reset pins have neither delay nor hold check.
set delayed_ports [dict create]
foreach line [split $constraints \n] {
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> side port]} {
        dict set delayed_ports $port 1
    }
}
set timed_pins [dict create]
foreach edge [get_timing_edges -of_objects [get_cells u_ssu]] {
    dict set timed_pins [get_full_name [get_property $edge from_pin]] 1
    dict set timed_pins [get_full_name [get_property $edge to_pin]] 1
}
set with_paths 0
set without_arcs {}
foreach pin [get_pins u_ssu/*] {
    set name [get_full_name $pin]
    if {[get_name $pin] in $clock_ports} continue
    if {![dict exists $timed_pins $name]} {
        if {[dict exists $delayed_ports [get_name $pin]]} {
            miss "$name has a port delay in ssu_hr.sdc but no arc in the Liberty"
        }
        lappend without_arcs [get_name $pin]
        continue
    }
    with_output_to_variable setup { report_checks -through $pin -path_delay max -format slack_only -digits 3 }
    if {![regexp -- {-?\d+\.\d+} $setup]} {
        miss "no setup path through $name"
        continue
    }
    if {[dict exists $delayed_ports [get_name $pin]]} {
        with_output_to_variable hold { report_checks -through $pin -path_delay min -format slack_only -digits 3 }
        if {![regexp -- {-?\d+\.\d+} $hold]} {
            miss "no hold path through $name"
            continue
        }
    }
    incr with_paths
}
puts "paths: $with_paths pins with paths through the block, [dict size $delayed_ports] ports with a delay in ssu_hr.sdc, [llength $without_arcs] pins without arcs ([join $without_arcs { }])"
if {!$with_paths} {
    miss "no path through the block"
}
report_checks -path_delay max -through [get_pins u_ssu/*] -group_path_count 1 -format end -digits 3
report_checks -path_delay min -through [get_pins u_ssu/*] -group_path_count 1 -format end -digits 3

if {$failures} {
    puts "blackbox $corner: $failures mismatches"
    exit 1
}
puts "blackbox $corner: read back"
