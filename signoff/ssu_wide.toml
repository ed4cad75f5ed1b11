include = ["signoff/ssu_wide.limits.toml", "signoff/ssu_wide.power.toml", "signoff/ssu.common.toml"]
design = "designs/ssu_wide.json"
patience = 2

[files]
synth = "build/ssu_wide/synth/ssu.synth.v"
def = "build/ssu_wide/final/ssu.def"
gds = "build/ssu_wide/final/ssu.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
