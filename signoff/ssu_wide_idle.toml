include = ["signoff/ssu_wide.limits.toml", "signoff/ssu_wide.power.toml", "signoff/ssu.common.toml"]
name = "ssu_wide_idle"
design = "designs/ssu_wide.json"
patience = 2

[files]
synth = "build/ssu_wide/synth/ssu.synth.v"
def = "build/ssu_wide/final/ssu.def"
gds = "build/ssu_wide/final/ssu.gds"

# IDLE WINDOW OF THE WORKLOAD RUN
# The window of ssu_idle: the bench prints nothing that marks its idle stretch, so
# it is given in simulated time. The last configuration write is taken at 313.8 ns
# and the first request packet at 1971.8 ns, and the map is written every crossing
# from 359 ns on.
[power]
from_ns = 400
to_ns = 1900

# IDLE POWER, AS FOR ssu_idle
[[goal]]
figure = "power_mw"                   # 0.7 of release 1.1's 39.534 mW on this window
max = 27.67

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
