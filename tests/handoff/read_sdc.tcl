set handoff_dir $::env(READBACK_HANDOFF)
set mode $::env(READBACK_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [info script]] .. level_settings.tcl]
source [file join [file dirname [info script]] session.tcl]

# The file must stand alone: no sourced helper and none of its procedures.
set sdc_file $handoff_dir/ssu_$mode.sdc
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
foreach word {source at_mean_arrival mean_clock_arrival clock_arrival} {
    if {[regexp -line "^\[^#\]*\\m$word\\M" $constraints]} {
        miss "$sdc_file uses $word"
    }
}

# NETLIST, LIBRARIES AND WIRES AT THE SLOW CORNER
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro_master.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro_master}_slow_1p08V_125C.lib
quiet "netlist" {
    read_verilog $handoff_dir/ssu.v
    link_design ssu
}
quiet "parasitics" { read_spef $handoff_dir/ssu_slow.spef }

# CONSTRAINTS
quiet "constraints $mode" { read_sdc $sdc_file }
foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands $name] ne ""} {
        miss "the session has the procedure $name"
    }
}
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
    puts $findings
    miss "check_setup finds gaps in $sdc_file"
}
puts "clocks: [lmap clock [all_clocks] { get_name $clock }]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

if {$failures} {
    puts "read sdc $mode: $failures problems"
    exit 1
}
puts "read sdc $mode: $sdc_file reads in a plain session"
