# POWER OF A SAVED STAGE
# The workload's activity on a stage's database, in hr at the typical corner, with
# placement wires before routing and extracted wires after.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set work $::env(STAGE_POWER_DIR)
source flow/settings.tcl
read_db $::env(STAGE_POWER_ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib
read_sdc constraints/ssu_hr.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_POWER_SPEF)]} {
    read_spef $::env(STAGE_POWER_SPEF)
} else {
    estimate_parasitics -placement
}

read_vcd -scope ssu_tb/dut $work/workload.vcd
report_power > $work/power.rpt

# The groups' totals in mW
set totals {}
set channel [open $work/power.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
        dict set totals $group [expr {$watts * 1000.0}]
    }
}
close $channel
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $totals $group]} {
        error "stage power: no $group line in $work/power.rpt"
    }
}
puts [format "stage power: %s, total %.2f mW (sequential %.2f, combinational %.2f, clock %.2f, macros %.2f)" \
    $::env(STAGE_POWER_ODB) {*}[lmap group {Total Sequential Combinational Clock Macro} { dict get $totals $group }]]
