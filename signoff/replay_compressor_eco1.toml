include = ["signoff/replay_compressor.limits.toml", "signoff/replay_compressor.power.toml",
           "signoff/replay_compressor.common.toml", "signoff/replay_compressor_eco1.frozen.toml"]
name = "replay_compressor_eco1"
design = "eco/replay_compressor_eco1.json"

[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"
