# MACROS
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist

# FLOORPLAN
# The outline comes from the derivative's first synthesis at 52% starting
# utilization and 1.6:1, as the specification's section on the derivative derives it.
set core_sites 4700                 ;# 2,256.00 um
set core_rows 372                   ;# 1,406.16 um

# The floorplan check holds the core to 1.6:1.
set aspect_ratio 1.6
set aspect_tolerance 0.02

# PINS
# ssu's pin order spread over this outline by flow/levels/pin_spread.py
set pin_file flow/levels/ssu512_pins.csv

# CLOCK TREE
# Each macro's read clock leads its read-data registers, which gives the macro's
# slow read access the time that the core period lacks.
# The latency trim measures each branch at its registers.
set latency_trim_at registers
set read_clock_lead 0.45
# Skew over the core domain, read clocks included, is held to 0.6 ns, and 80 ps
# of it are kept for the read clocks' last buffer step and the routed wires.
set read_skew_budget 0.52
# The builder's branches to ungated registers come out 0.3 ns earlier than the
# gated ones on this die, and the duty balance moves latencies by up to 0.18 ns.
# The sizing and balance passes therefore come first. The latency trim, measured
# at the registers, then brings the ungated branches to the gated middle, the
# read-data registers go to the late end of the tree, and the read clocks are
# hung ahead of them. The last three passes build their chains of inverter pairs,
# which leave the high phase as it is.
set tree_pass_order {size balance latency late lead}
