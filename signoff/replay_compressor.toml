include = ["signoff/replay_compressor.limits.toml", "signoff/replay_compressor.power.toml",
           "signoff/replay_compressor.common.toml"]
design = "design.json"

[files]
synth = "build/replay_compressor/1_synth.v"
def = "build/replay_compressor/6_final.def"
gds = "build/replay_compressor/6_final.gds"

