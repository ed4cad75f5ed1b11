set def_file $::env(TIMER_DEF)
set mode $::env(TIMER_MODE)
set corner $::env(TIMER_CORNER)
set parasitics $::env(TIMER_PARASITICS)
set out_dir $::env(TIMER_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [info script]] .. level_settings.tcl]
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
switch -glob -- $parasitics {
    placement {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
    extract {
        # The extraction stays in the database until it is read back as SPEF.
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        file mkdir $out_dir
        write_spef $out_dir/${mode}_$corner.spef
        read_spef $out_dir/${mode}_$corner.spef
    }
    *.spef {
        read_spef $parasitics
    }
    default {
        error "unknown parasitics source '$parasitics'"
    }
}
