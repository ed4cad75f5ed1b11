include = ["signoff/ssu.limits.toml", "signoff/ssu.power.toml", "signoff/ssu.common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/ssu/synth/ssu.synth.v"
def = "build/ssu/final/ssu.def"
gds = "build/ssu/final/ssu.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
