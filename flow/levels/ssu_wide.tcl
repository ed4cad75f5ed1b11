# MACROS
set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist

# FLOORPLAN
# The chip's strip between pixel array and framer is 1,000 um tall. The core is
# 260 rows, and its width comes from 52% starting utilization and the TopMetal1
# stripes, as the specification's section on the derivative derives it.
set core_sites 4916                 ;# 2,359.68 um
set core_rows 260                   ;# 982.80 um
# The outline's ratio is the strip's, not ssu's 1.6:1.
set aspect_ratio 2.40
set aspect_tolerance 0.02

# PINS
# ssu's pin order spread over this outline by flow/levels/pin_spread.py, the west
# and east pins from 10 um over the macro columns to 20 um under the north edge.
set pin_file flow/levels/ssu_wide_pins.csv
set pin_band {10.0 20.0}
set pin_min_gap 0.84

# PLACEMENT
# The north band is 271 um tall, about half of ssu's, so each hit stage's strip is
# widened to keep its fence about 60% full. The packer's control and output
# registers are fenced by the frm_* pins at the east end of the band, since
# frm_ready reaches its pop pointers and fill counters in the same cycle; its
# queue entries are left to global placement.
set level_overrides {hit_stage_width 62.4}
set packer_fence_width 150.0

# CLOCK TREE
# The read clocks need no lead on this level.
set read_clock_lead 0.0
# The latency trim measures each branch at its registers, after the sizing and
# balance passes, with chains of inverter pairs.
set latency_trim_at registers
set tree_pass_order {size balance latency}
