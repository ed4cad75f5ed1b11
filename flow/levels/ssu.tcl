# MACROS
set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist

# FLOORPLAN
# The outline comes from the 52% derivation in the specification's floorplan section.
set core_sites 4047                 ;# 1,942.56 um
set core_rows 322                   ;# 1,217.16 um

# The floorplan check holds the core to 1.6:1.
set aspect_ratio 1.6
set aspect_tolerance 0.02

# PINS
set pin_file flow/pin_order.csv

# CLOCK TREE
# The tree builder's own trunk, and the read clocks balanced with their registers.
# The latency trim measures each branch at its first cell.
set latency_trim_at first_cell
set read_clock_lead 0.0
# The latency trim first, then the duty passes, as release 2.1 built its tree.
set tree_pass_order {latency size balance}
