include = ["signoff/replay_compressor.limits.toml", "signoff/replay_compressor.power.toml",
           "signoff/replay_compressor.common.toml"]
design = "design.json"

[files]
synth = "build/replay_compressor/1_synth.v"
def = "build/replay_compressor/6_final.def"
gds = "build/replay_compressor/6_final.gds"


# RELEASE 2.1
# Power at release 1.1's footprint, derived in the implementation plan (Power
# and area): 15% below release 1.1's 84.8 mW. The cells are release 2.0's
# 103,000 and the 1,035 spare cells of the plan (Spare cells); the layout
# figures hold the cells other than spares at 103,000.
[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "placed_cells"
max = 104035.0
