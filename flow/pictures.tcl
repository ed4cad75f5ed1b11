set build_dir $::env(SSU_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
source [file join [file dirname [info script]] .. tests level_settings.tcl]
read_lef $kit/sg13g2_sram/lef/$macro_master.lef
read_def $build_dir/placed.def

# LAYOUT
save_image -width 700 -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    $build_dir/placed.png

# CONGESTION
save_image -width 700 -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    $build_dir/placed_congestion.png
