# Release 2.1's block, the map of 256 crossings.
MAP_DEPTH := 256
SIGNOFF_CONFIGS := signoff/ssu.toml signoff/ssu_idle.toml
PIN_FILE := flow/pin_order.csv

# OWN CHECKS
OWN_CHECKS := check-req8 check-req8-routed check-req8-bad check-xstate check-scan check-sram-inputs \
    check-floorplan check-clock-tree check-clock-phases check-clock-phases-bad check-duty check-duty-bad \
    check-pins check-pins-bad check-handoff check-gates enable-duty check-antenna-strict check-antenna-strict-bad \
    check-scan-ports check-scan-ports-bad check-ssu-frozen-bad
ANALYSIS_STEPS := ir-maps power-summary power-compare scan-figures picture-units picture-final
CI_STEPS := function check-gates enable-duty check-scan-ports check-scan-ports-bad check-antenna-strict-bad place \
    early equiv check-floorplan check-pins check-scan check-sram-inputs

# CLOCK TREE TRIALS
TREE_TRIALS := release_2_0 buffers sized balanced stage

# IR-DROP FEED POINTS
# Heights of the chip's TopMetal2 straps over the block, one pair near each end.
POWER_STRAPS := 150.0 1050.0
