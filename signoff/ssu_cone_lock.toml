include = ["signoff/ssu.limits.toml", "signoff/ssu.power.toml", "signoff/ssu.common.toml"]
design = "build/cone_lock/design.json"
patience = 2

[files]
synth = "build/cone_lock/synth/ssu.synth.v"
def = "build/cone_lock/final/ssu.def"
gds = "build/cone_lock/final/ssu.gds"

# METAL-ONLY CHANGE
# The start is the final layout of release 1.0, after its ECO stage and fill,
# which the revision's build checks by hash before it starts. Wires and vias may
# change from Metal1 to Metal5 (Via1 to Via4); the layers listed here may not.
[frozen]
start = "build/ssu/final/ssu.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision B is made on spare cells and new wires from Metal1 to Metal5 alone, so that the base layers and the top metals of release 1.0's masks stay valid"

# CHANGE BOUNDS
# Spare cells are only reconnected. The nets are those of the lock flop and its load
# multiplexer, the cut of the cone-entry write enable, the flop's reset and scan
# enable leaves, its two chain links and the tie nets that the used spares leave.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
