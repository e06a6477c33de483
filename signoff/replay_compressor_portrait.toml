include = ["signoff/replay_compressor_portrait.limits.toml", "signoff/replay_compressor_portrait.power.toml",
           "signoff/replay_compressor.common.toml"]
design = "design.json"

# The portrait layout, built against the 950 MHz constraints, signed off at
# the 850 MHz grade; replay_compressor_portrait_950 signs it off at 950 MHz.
[files]
synth = "build/replay_compressor_portrait/1_synth.v"
def = "build/replay_compressor_portrait/6_final.def"
gds = "build/replay_compressor_portrait/6_final.gds"

# MODES
# The constraints take the grade's clk_core period as their only input.
[[mode]]
name = "func"
sdc = ["constraints/replay_compressor.sdc"]
vars = { CLK_CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/replay_compressor.sdc"]
vars = { CLK_CORE_PERIOD_PS = "1176" }

# RELEASE 3.1
# The ceilings of release 3.0 at 850 MHz (implementation plan, Power and area,
# and Portrait derivative): power at the workload and placed cells, spares
# included.
[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "placed_cells"
max = 110000.0
