kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x256 = 5.0
fakeregfile_64x64 = 1.0

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 2.105
uncertainty_ns = [0.008, 0.0632]

[[timing.clock]]
name = ["clk_tl"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# INTERFACES
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.95]

[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

[[timing.port]]
name = ["clk_*"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_pixel_rate_mpps"
min = 1900.0

[[goal]]
figure = "bench_max_wake_cycles"
max = 6.0

# OUTLINE (portrait derivative: release 3.0's outline turned by 90 degrees, 190.890 um wide and 267.246 um tall)
[[goal]]
figure = "die_area_um2"
min = 51014.0
max = 51015.0

[[goal]]
figure = "die_width_um"
min = 190.889
max = 190.891

[[goal]]
figure = "die_height_um"
min = 267.245
max = 267.247
