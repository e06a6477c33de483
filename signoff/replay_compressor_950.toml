include = ["signoff/replay_compressor_950.limits.toml", "signoff/replay_compressor.power.toml",
           "signoff/replay_compressor.common.toml"]
design = "design_950.json"

# Release 3.0's layout at the 950 MHz grade. The design file gives clk_core
# 1.0526 ns and names the bench cases made at that period; replay_compressor
# signs the same layout off at 850 MHz.
[files]
synth = "build/replay_compressor/1_synth.v"
def = "build/replay_compressor/6_final.def"
gds = "build/replay_compressor/6_final.gds"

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

# RELEASE 3.0
# Power at 950 MHz: the 850 MHz ceiling with its dynamic part scaled by the
# frequency and its leakage kept, 80.3 mW, rounded down to 80.0 mW
# (implementation plan, Speed grade 950 MHz). Placed cells, spares included,
# as at 850 MHz.
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "placed_cells"
max = 110000.0
