# The derivative in a die 1,000 um tall: release 2.1's block, the map of 256 crossings.
MAP_DEPTH := 256
SIGNOFF_CONFIGS := signoff/ssu_wide.toml signoff/ssu_wide_idle.toml
PIN_FILE := flow/levels/ssu_wide_pins.csv

# OWN CHECKS
OWN_CHECKS := check-netlist-same check-req8 check-req8-routed check-req8-bad check-xstate check-scan \
    check-sram-inputs check-floorplan check-clock-tree check-clock-tree-bad check-clock-phases \
    check-clock-phases-bad check-duty check-duty-bad check-pins check-pins-bad check-handoff check-gates \
    check-antenna-strict check-scan-ports check-netlist-same-bad
ANALYSIS_STEPS := stage-power ir-maps power-summary scan-figures picture-units picture-final
CI_STEPS := check-netlist-same place early equiv check-floorplan check-pins check-scan check-sram-inputs

# CLOCK TREE TRIALS
TREE_TRIALS := buffers release_2_1_trim stage

# IR-DROP FEED POINTS
# Heights of the chip's TopMetal2 straps over the block, ssu's 150 and 1,050 um
# scaled from its die height of 1,232.28 um to this one's 997.92 um.
POWER_STRAPS := 121.5 850.3
