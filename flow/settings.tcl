# COMMON
set design ssu
set build_dir $::env(SSU_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set thread_count 8

# The level's own settings: outline, macro master, pin positions and clock tree plan.
set level ssu
if {[info exists ::env(SSU_LEVEL)]} {
    set level $::env(SSU_LEVEL)
}
source flow/levels/$level.tcl

# Technology and cell views as the sign-off reads them, from the kit's flow platform.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lef $kit/sg13g2_sram/lef/$macro_master.lef
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${macro_master}_slow_1p08V_125C.lib]

# The layout is timed in the main mode, hr; the other modes join at the clock tree.
# SSU_MODE names another mode for a report of its own.
set timing_mode hr
if {[info exists ::env(SSU_MODE)]} {
    set timing_mode $::env(SSU_MODE)
}
set sdc_file constraints/ssu_$timing_mode.sdc
set dont_use_cells {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp}

set signal_layers Metal1-Metal5
set site CoreSite

# FLOORPLAN
set margin_sites 21                 ;# 10.08 um
set margin_rows 2                   ;# 7.56 um
set scan_flop sg13g2_sdfrbpq_1
set unscanned_flops {^u_clk_mux\.}

# MACROS
set side_channel 60.0               ;# outside each macro column
set bank_channel 70.0               ;# between the two macros of a bank
set bank_gap 20.0                   ;# between the backs of two banks
set macro_halo 5.0
set centre_edge_width 30.0          ;# soft keep-out along each edge of the centre column
set side_channel_density 30        ;# percent of the side channels that placement may fill
set corner_density 50               ;# the same at the top corner of the east column
set corner_reach 100.0              ;# partial blockage west of and below the east column's top corner
set corner_rise 130.0               ;# and above it
set corner_overhang 20.0            ;# and over the column
set tie_group 8                ;# tied macro pins that share one tie cell

# PINS
set west_layers {Metal3 Metal5}
set north_layers {Metal2 Metal4}

# POWER GRID
set rail_width 0.44
set top_stripe_width 2.2
set top_stripe_pitch 75.6
# The offset keeps the stripes' via stacks down to the rails out of the first 30 um of
# the centre column beside each macro column, where the bank channels' wires turn,
# and puts two stripes over each side channel.
set top_stripe_offset 7.56
set macro_stripe_width 2.0
set macro_stripe_pitch 20.0
set macro_stripe_offset 5.0

# PLACEMENT
set place_density 0.50
set hit_stage_width 40.0            ;# hit bus register columns at the west and east edges
set spare_pitch 200.0               ;# grid of the spare cell groups
set spare_group_size 20.0           ;# room that a group takes around its grid point

# CLOCK TREE
set max_clock_fanout 8              ;# the library's fanout limit binds the tree's nets too

# REPAIR
set setup_margin 0.0


# LEVEL REPLACEMENTS
# A level's file may replace a shared setting above through its dict level_overrides.
if {[info exists level_overrides]} {
    dict for {name value} $level_overrides {
        if {![info exists $name]} {
            error "settings: level $level replaces $name, which is no shared setting"
        }
        set $name $value
    }
}
