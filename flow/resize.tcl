set from_db $::env(SSU_BUILD)/global_place.odb
source flow/load.tcl

# PORT BUFFERS
# Every switching port, the stitched scan ports included, meets a buffer of its
# own before any logic, so the block's pins load and drive one known cell.
buffer_ports -inputs -outputs

# Inputs that buffer_ports leaves out, such as a reset that meets a synchronizer
# and the pins held by case analysis, get their buffer here. Clock pins meet the
# scan muxes' own cells.
set block [ord::get_db_block]
set port_buffers_added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match clk_* [$bterm getName]]} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
        incr port_buffers_added
    }
}
puts "resize: $port_buffers_added input ports buffered by hand"

# Timing repair later rebuffers the reset trees and could hang a synchronizer on
# the pin again, so the nets of these pins are closed to it.
foreach name {rst_bx_n rst_core_n test_mode scan_en} {
    [[$block findBTerm $name] getNet] setDoNotTouch 1
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
check_supplies

# LEGALIZATION
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/resize_check_placement.rpt

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns
report_tns
write_db $build_dir/detail_place.odb
