# The derivative, the map of 512 crossings.
MAP_DEPTH := 512
SIGNOFF_CONFIGS := signoff/ssu512.toml
PIN_FILE := flow/levels/ssu512_pins.csv

# OWN CHECKS
OWN_CHECKS := check-req8 check-req8-routed check-req8-bad check-xstate check-scan check-sram-inputs \
    check-floorplan check-clock-tree check-clock-tree-bad check-clock-phases check-clock-phases-bad check-duty \
    check-duty-bad check-pins check-pins-bad check-handoff check-gates check-antenna-strict read-budget \
    check-scan-ports check-scan-ports-bad check-ssu512-frozen-bad
ANALYSIS_STEPS := ir-maps power-summary scan-figures picture-units picture-final
CI_STEPS := function check-scan-ports check-scan-ports-bad read-budget place early equiv check-floorplan check-pins \
    check-scan check-sram-inputs

# CLOCK TREE TRIALS
TREE_TRIALS := buffers release_2_1_passes no_late stage

# IR-DROP FEED POINTS
# Heights of the chip's TopMetal2 straps over the block, one pair near each end,
# as far from the top edge as in ssu.
POWER_STRAPS := 150.0 1239.0
