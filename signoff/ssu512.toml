include = ["signoff/ssu512.limits.toml", "signoff/ssu512.power.toml", "signoff/ssu.common.toml"]
design = "designs/ssu512.json"
patience = 2

[files]
synth = "build/ssu512/synth/ssu.synth.v"
def = "build/ssu512/final/ssu.def"
gds = "build/ssu512/final/ssu.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
