include = ["signoff/replay_compressor.limits.toml", "signoff/replay_compressor.power.toml",
           "signoff/replay_compressor.common.toml"]
design = "design.json"

[files]
synth = "build/replay_compressor/1_synth.v"
def = "build/replay_compressor/6_final.def"
gds = "build/replay_compressor/6_final.gds"


# RELEASE 2.0
# Power and area at release 1.1's footprint, derived in the implementation
# plan (Power and area): 15% below release 1.1's 84.8 mW, and 5,306 cells
# below its 108,306.
[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "placed_cells"
max = 103000.0
