include = ["signoff/replay_compressor_portrait_950.limits.toml", "signoff/replay_compressor_portrait.power.toml",
           "signoff/replay_compressor.common.toml"]
design = "design_950.json"

# The portrait layout at the 950 MHz grade: release 3.0's RTL in the outline
# turned by 90 degrees (190.890 um wide, 267.246 um tall). The design file
# gives clk_core 1.0526 ns and names the bench cases made at that period;
# replay_compressor_portrait signs the same layout off at 850 MHz.
[files]
synth = "build/replay_compressor_portrait/1_synth.v"
def = "build/replay_compressor_portrait/6_final.def"
gds = "build/replay_compressor_portrait/6_final.gds"

# MODES
# The constraints take the grade's clk_core period as their only input.
[[mode]]
name = "func"
sdc = ["constraints/replay_compressor.sdc"]
vars = { CLK_CORE_PERIOD_PS = "1052.6" }

[[mode]]
name = "shift"
sdc = ["constraints/replay_compressor.sdc"]
vars = { CLK_CORE_PERIOD_PS = "1052.6" }

# RELEASE 3.1
# The ceilings of release 3.0 at 950 MHz (implementation plan, Speed grade
# 950 MHz, and Portrait derivative): power at the workload and placed cells,
# spares included.
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "placed_cells"
max = 110000.0
