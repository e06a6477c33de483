include = ["signoff/replay_compressor.limits.toml", "signoff/replay_compressor.power.toml",
           "signoff/replay_compressor.common.toml"]
design = "design.json"

# Release 3.0 has one layout, built against the 950 MHz constraints. This
# configuration signs it off at the 850 MHz grade, replay_compressor_950 at
# the 950 MHz grade.
[files]
synth = "build/replay_compressor/1_synth.v"
def = "build/replay_compressor/6_final.def"
gds = "build/replay_compressor/6_final.gds"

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

# RELEASE 3.0
# Power at 850 MHz: release 2.1's ceiling, 15% below release 1.1's 84.8 mW
# (implementation plan, Power and area). Placed cells, spares included: the
# ceiling of release 3.0 for both grades (implementation plan, Speed grade
# 950 MHz).
[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "placed_cells"
max = 110000.0
