source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count

# LIBRARIES AND DESIGN
if {[info exists from_db]} {
    read_db $from_db
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
if {![info exists from_db]} {
    read_verilog $build_dir/synth/ssu.synth.v
    link_design $design
}

# CONSTRAINTS AND WIRES
read_constraints $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists from_db]} {
    set_routing_layers -signal $signal_layers
}
file mkdir $build_dir/reports
