source [file join [file dirname [info script]] .. clock clock_gates.tcl]
set def_file $::env(CLOCK_PHASES_DEF)
set mode $::env(CLOCK_PHASES_MODE)
set corner $::env(CLOCK_PHASES_CORNER)
set parasitics $::env(CLOCK_PHASES_PARASITICS)
set out_dir $::env(CLOCK_PHASES_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist
set_thread_count 1

# LIBRARIES AND LAYOUT
set corner_libs [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C]]
lassign [dict get $corner_libs $corner] cell_lib macro_corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro_master.lef
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_sram/lib/${macro_master}_$macro_corner.lib
read_def $def_file

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/ssu_$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$parasitics eq "extract"} {
    # The extraction stays in the database until it is read back as SPEF.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $out_dir
    write_spef $out_dir/${mode}_$corner.spef
    read_spef $out_dir/${mode}_$corner.spef
} else {
    read_spef $parasitics
}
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
