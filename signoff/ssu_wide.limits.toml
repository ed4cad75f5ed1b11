# LEIPZIG-SSU stub selector, derivative in a die 1,000 um tall, flat block "ssu_wide"
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # ceiling: twice the 28,000 as placed of "ssu"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"               # TopMetal1 is the block grid, TopMetal2 the chip's
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0                 # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk_hr"
modes = ["hr", "lr", "shift"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_lr"
modes = ["hr", "lr", "shift"]
period_ns = 14.545
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_bx"
modes = ["hr", "lr", "shift"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.6]

# PORTS, FUNCTIONAL MODES
[[timing.port]]
name = "stub_*"
modes = ["hr", "lr"]
input_ns = [0.0, 11.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hit_in*"
modes = ["hr", "lr"]
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hit_out*"
modes = ["hr", "lr"]
output_pct = [0.0, 50.0]
load_ff = 20

[[timing.port]]
name = ["pkt_data*", "pkt_valid", "frm_ready"]
modes = ["hr", "lr"]
input_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["pkt_ready", "frm_data*", "frm_valid"]
modes = ["hr", "lr"]
output_pct = [0.0, 40.0]
load_ff = 20

# PORTS, SCAN SHIFT
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]
load_ff = 20

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT AND LATENCY, FROM THE TESTBENCH
[[goal]]
figure = "bench_regions_per_kcycle"   # FIGURE regions_per_kcycle, K = 2, cones spread over the banks
min = 1000

[[goal]]
figure = "bench_first_word_cycles"    # FIGURE first_word_cycles, idle block, worse of the two rate modes
max = 16

# OUTLINE
[[goal]]
figure = "die_height_um"              # the chip's strip between pixel array and framer
max = 1000

[[goal]]
figure = "die_area_um2"               # 52% starting utilization, about 2,389,000 planned; the budget of "ssu"
max = 2430000

# POWER ON THE WORKLOAD, AS FOR "ssu"
[[goal]]
figure = "power_mw"                   # sign-off power, workload run, mode hr, typical corner; 66.65 mW at release 1.0
max = 57.0
