source [file join [file dirname [info script]] .. clock clock_gates.tcl]
source [file join [file dirname [info script]] read_layout.tcl]
sta::with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+/\S+)\s*$} $line -> pin]} { dict set unannotated [string map {\\ {}} $pin] 1 }
}

set clock [dict get {hr clk_hr lr clk_lr shift clk_scan} $mode]
set period [get_property [get_clocks $clock] period]
set half [expr {$period / 2.0}]
set core_root u_scan_mux_core.u_drive/Y
set kinds {ungated engine cone_entry result_queue request_queue gate_clock macro}
file mkdir $out_dir

# Timing figures go out with six decimals (ns, pF).
proc figures {args} {
    lmap value $args { format %.6f $value }
}

# PIN PHASES
# d is the high phase minus half the period, from the late rise and late fall of
# the mode's core clock at the pin (clock_phases in clock_gates.tcl).
proc pin_phase {pin} {
    set edges [late_edges $pin $::clock]
    if {![llength $edges]} { return {} }
    lassign [clock_phases {*}$edges $::period] high low
    list {*}$edges $high $low [expr {$high - $::half}]
}

proc pin_d {pin} {
    set phase [pin_phase $pin]
    if {![llength $phase]} {
        error "clock phases: no rise and fall of $::clock at [get_full_name $pin]"
    }
    lindex $phase 4
}

proc write_stages {channel kind sink} {
    set index 0
    foreach stage [clock_path $sink $::clock] {
        lassign $stage input output
        set cell [get_cells -of_objects $input]
        puts $channel [join [list stage $kind [get_full_name $sink] [incr index] [get_full_name $cell] \
            [get_property $cell ref_name] [get_property $input lib_pin_name] [get_property $output lib_pin_name] \
            {*}[figures [get_property $input slew_max_rise] [get_property $input slew_max_fall] \
                [net_load [get_nets -of_objects $output]] [pin_d $input] [pin_d $output]]]]
    }
    puts $channel [join [list sink $kind [get_full_name $sink] {*}[figures [pin_d $sink]]]]
}

# CORE PINS
# Every clock pin behind the core scan mux, by kind: registers on the ungated tree
# (spares included), registers behind each kind of clock gate, the gates' own clock
# pins and the macros' read clocks.
set faults {}
set core_pins {}
set gate_of [dict create]
lassign [trace_clock $core_root 0] sinks gates others drivers gated gate_pins
set register_gates [clock_gates]
foreach name $others {
    lappend faults "other core $name"
}
foreach pin $gate_pins {
    set gate [get_full_name [get_cells -of_objects $pin]]
    if {$gate ni $register_gates} {
        lappend faults "foreign $gate"
    } elseif {[get_property $pin lib_pin_name] ne "CLK"} {
        lappend faults "other core [get_full_name $pin]"
    } else {
        lappend core_pins [list gate_clock $gate $pin]
    }
}
foreach gate $register_gates {
    if {$gate ni $gates} { lappend faults "offtree $gate" }
}

set gate_records {}
foreach gate [lsort -dictionary [lsort -unique $gates]] {
    if {$gate ni $register_gates} continue
    set pattern [clock_gate_kind $gate]
    set kind [gate_kind_name $pattern]
    lassign [gated_clock_pins $gate] gate_sinks nested gate_others gate_drivers
    lappend gate_records [list $gate $pattern $kind [llength $gate_sinks]]
    foreach name $nested {
        lappend faults "nested $gate $name"
    }
    foreach name $gate_others {
        lappend faults "other $gate $name"
    }
    if {$kind eq "other"} {
        lappend faults "unlisted $gate $pattern"
        continue
    }
    foreach pin $gate_sinks {
        dict set gate_of [get_full_name $pin] $gate
        lappend core_pins [list $kind $gate $pin]
    }
}

set behind_gate [dict create]
foreach pin $gated {
    dict set behind_gate [get_full_name $pin] 1
}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $gate_of $name]} continue
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend core_pins [list macro - $pin]
    } elseif {[dict exists $behind_gate $name]} {
        lappend faults "ungrouped $name"
    } else {
        lappend core_pins [list ungated - $pin]
    }
}

# Every net from the port to the scan mux and on the core tree needs parasitics.
set upstream [clock_path [get_pins $core_root] $clock]
foreach driver [concat [lmap stage $upstream { lindex $stage 1 }] $drivers] {
    set name [get_full_name $driver]
    if {[dict exists $unannotated $name]} { lappend faults "unannotated $name" }
}

# MEASURE
set measured {}
set worst [dict create]
foreach entry $core_pins {
    lassign $entry kind gate pin
    set phase [pin_phase $pin]
    if {![llength $phase]} {
        lappend faults "unmeasured $kind [get_full_name $pin]"
        continue
    }
    lappend measured [list $kind $gate [get_full_name $pin] {*}$phase]
    set size [expr {abs([lindex $phase 4])}]
    if {![dict exists $worst $kind] || $size > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $size $pin]
    }
}

# A shift session records no faults, so it stops on any before its stages.
if {$mode eq "shift" && [llength $faults]} {
    error "clock phases: [join $faults {, }]"
}

# STAGES
# The worst pin of each kind, largest |d|, traced cell by cell from the port
set channel [open $out_dir/${mode}_$corner.stages.part w]
foreach kind $kinds {
    if {[dict exists $worst $kind]} {
        write_stages $channel $kind [lindex [dict get $worst $kind] 1]
    }
}
puts $channel end
close $channel
file rename -force $out_dir/${mode}_$corner.stages.part $out_dir/${mode}_$corner.stages

# Shift sessions give only the stages.
if {$mode eq "shift"} {
    exit 0
}

# ENABLES
# In hr at the slow corner, the setup slack at each register gate's enable and the
# delay from its clock pin to its registers' clock pins, by late rises.
set enables {}
if {$mode eq "hr" && $corner eq "slow"} {
    foreach record $gate_records {
        lassign $record gate pattern kind
        set rise [lindex [late_edges [get_pins $gate/CLK] $clock] 0]
        set delays {}
        foreach pin [lindex [gated_clock_pins $gate] 0] {
            set edges [late_edges $pin $clock]
            if {[llength $edges] && $rise ne ""} { lappend delays [expr {[lindex $edges 0] - $rise}] }
        }
        set slack [get_property [get_pins $gate/GATE] slack_max]
        if {![llength $delays] || ![string is double -strict $slack]} {
            lappend faults "unmeasured_enable $gate"
            continue
        }
        lappend enables [list $gate $kind {*}[figures $slack [tcl::mathfunc::min {*}$delays] \
            [tcl::mathfunc::max {*}$delays]] [llength $delays]]
    }
}

# RECORD
set record [open $out_dir/${mode}_$corner.phases w]
puts $record "parasitics $parasitics"
puts $record "def $def_file"
puts $record "clock $clock [format %.6f $period]"
foreach pattern $required_gate_kinds {
    puts $record "required [gate_kind_name $pattern] $pattern [gate_kind_label $pattern]"
}
foreach gate_record $gate_records {
    puts $record "gate [join $gate_record]"
}
foreach fault $faults {
    puts $record $fault
}
foreach entry $measured {
    lassign $entry kind gate name rise fall high low d
    puts $record [join [list pin $kind $gate $name {*}[figures $rise $fall $high $low $d]]]
}
foreach enable $enables {
    puts $record "enable [join $enable]"
}
puts $record end
close $record
exit 0
