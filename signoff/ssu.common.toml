# MODES
[[mode]]
name = "hr"
sdc = ["constraints/ssu_hr.sdc"]

[[mode]]
name = "lr"
sdc = ["constraints/ssu_lr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssu_shift.sdc"]

# PORTS BEYOND THE SPECIFICATION'S MODES
# While the chains shift, the functional ports still reach scan flops through
# their data pins, so they get the scan ports' budget against clk_scan.
[[timing.port]]
name = ["stub_*", "hit_in*", "pkt_data*", "pkt_valid", "frm_ready"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["hit_out*", "pkt_ready", "frm_data*", "frm_valid"]
modes = ["shift"]
output_pct = [0.0, 40.0]

# In hr and lr the stitched chains are still timed paths, each against the clock
# of its own tree.
[[timing.port]]
name = "scan_in*"
modes = ["hr", "lr"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["hr", "lr"]
output_pct = [0.0, 40.0]

# MUTANTS
# Without cell delays the gated engine clock and the core clock edge fall in
# one instant, and the engines' input registers would take the data of the next
# cycle. The clock wrappers are therefore simulated as the kit cells are written.
[[mutants.keep]]
module = "ssu_clk_gate"
reason = "its kit cell's delay orders the gated clock edge after the data launched on the core clock"

[[mutants.keep]]
module = "ssu_clk_scan_mux"
reason = "a clock path of kit cells; its delay belongs to every register behind it"

[[mutants.keep]]
module = "ssu_clk_mux"
reason = "a clock path of kit cells whose delays order the switch"

# CROSSINGS
# The rate bit reaches the clock mux's synchronizers on clk_hr and clk_lr, and
# each gate's on-state reaches the other clock's synchronizer as its interlock.
[[crossing]]
scheme = "synchroniser"
from = ["u_pkt_rx.rate_q", "u_clk_mux.hr_on_q", "u_clk_mux.lr_on_q"]
reason = "rate bit and gate interlock of the glitch-free clock mux, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_bx_n"]
reason = "asynchronous reset pin, asserted at once and released through a two-flop synchronizer on clk_bx"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asynchronous reset pin, released through two-flop synchronizers on the core clock, clk_hr and clk_lr"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
