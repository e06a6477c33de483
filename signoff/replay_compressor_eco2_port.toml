include = ["signoff/replay_compressor.limits.toml", "signoff/replay_compressor.power.toml",
           "signoff/replay_compressor.common.toml"]
name = "replay_compressor_eco2_port"
design = "eco/replay_compressor_eco2.json"

[files]
synth = "build/eco2/1_synth.v"
def = "build/eco2/6_final.def"
gds = "build/eco2/6_final.gds"

# MUTANTS IN THE REGISTER PORT
# Release 2.2's mutants are drawn in the register port and its links, which
# hold the new lines; every other unit is simulated as written. Those units
# are mutated in replay_compressor_eco2's own run.
[[mutants.keep]]
module = "core_clocking"
reason = "mutated in the whole-design run of release 2.2; this run draws in the register port alone"

[[mutants.keep]]
module = "pixel_input"
reason = "mutated in the whole-design run of release 2.2; this run draws in the register port alone"

[[mutants.keep]]
module = "tile_signature"
reason = "mutated in the whole-design run of release 2.2; this run draws in the register port alone"

[[mutants.keep]]
module = "update_scheduler"
reason = "mutated in the whole-design run of release 2.2; this run draws in the register port alone"

[[mutants.keep]]
module = "slice_encoder"
reason = "mutated in the whole-design run of release 2.2; this run draws in the register port alone"

[[mutants.keep]]
module = "rate_buffer"
reason = "mutated in the whole-design run of release 2.2; this run draws in the register port alone"
