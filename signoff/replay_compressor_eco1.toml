include = ["signoff/replay_compressor.limits.toml", "signoff/replay_compressor.power.toml",
           "signoff/replay_compressor.common.toml", "signoff/replay_compressor_eco1.frozen.toml"]
name = "replay_compressor_eco1"
design = "eco/replay_compressor_eco1.json"

[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"

# GOALS OF THE ECO
# What ECO 1 needs on release 1.0's layout, derived in run record r9: 441
# cells of the proved cones and the new register, and the repair buffers of
# the touched nets; the 330 gates that the change leaves without loads; no
# unchanged cell moved or resized; the new, removed and rewired nets.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 360

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
