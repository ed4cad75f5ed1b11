source [file join [file dirname [info script]] .. clock clock_gates.tcl]
source [file join [file dirname [info script]] read_layout.tcl]
sta::with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+/\S+)\s*$} $line -> pin]} { dict set unannotated [string map {\\ {}} $pin] 1 }
}

# MEASURE
# Every pin gets the late rise and fall of the mode's core clock and the phases
# that they give (clock_phases in clock_gates.tcl).
set clock [dict get {hr clk_hr lr clk_lr} $mode]
set period [get_property [get_clocks $clock] period]
file mkdir $out_dir
set record [open $out_dir/${mode}_$corner.phases w]
puts $record "parasitics $parasitics"
puts $record "def $def_file"
puts $record "period $period"
foreach kind $required_gate_kinds {
    puts $record "required $kind [gate_kind_label $kind]"
}

proc measure {record type pin args} {
    set edges [late_edges $pin $::clock]
    if {![llength $edges]} {
        puts $record "unmeasured $type [get_full_name $pin]"
        return
    }
    lassign [clock_phases {*}$edges $::period] high low
    puts $record [join [list $type {*}$args [get_full_name $pin] {*}[lmap value [concat $edges $high $low] {
        format %.6f $value
    }]]]
}

proc bare_drivers {record gate drivers} {
    set bare [lmap driver $drivers {
        expr {[dict exists $::unannotated [get_full_name $driver]] ? [get_full_name $driver] : [continue]}
    }]
    if {[llength $bare]} {
        puts $record "unannotated $gate [llength $bare] [lindex $bare 0]"
    }
}

# GATED PINS
set gated [dict create]
foreach gate [clock_gates] {
    set kind [clock_gate_kind $gate]
    lassign [gated_clock_pins $gate] sinks nested others drivers
    puts $record "gate $kind $gate [llength $sinks] [gate_kind_label $kind]"
    foreach name $nested {
        puts $record "nested $gate $name"
    }
    foreach name $others {
        puts $record "other $gate $name"
    }
    bare_drivers $record $gate $drivers
    foreach pin $sinks {
        dict set gated [get_full_name $pin] 1
        measure $record gated $pin $kind $gate
    }
}

# UNGATED CORE FLOPS
# The rest of the core tree's register pins, macros left out, for comparison
lassign [trace_clock u_scan_mux_core.u_drive/Y 0] sinks gates others drivers
bare_drivers $record core $drivers
foreach pin $sinks {
    if {[dict exists $gated [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    measure $record ungated $pin
}
puts $record "end"
close $record
exit 0
