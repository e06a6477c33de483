include = ["signoff/replay_compressor.limits.toml", "signoff/replay_compressor.power.toml"]
design = "design.json"

[files]
synth = "build/replay_compressor/1_synth.v"
def = "build/replay_compressor/6_final.def"
gds = "build/replay_compressor/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/replay_compressor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/replay_compressor.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# PORTS OUTSIDE THE LOCKED BUDGETS
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["pix_*", "tl_*", "cfg_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# SYNCHRONIZERS
[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo_write.write_pointer*", "u_input.u_fifo_read.read_pointer*"]
to = ["u_input.*stage_1*"]
reason = "Gray-coded pointers of the input FIFO, each bit through a two-flop synchronizer in the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate.*"]
to = ["u_rate.*stage_1*"]
reason = "Gray-coded pointers of the output FIFO, each bit through a two-flop synchronizer in the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.*"]
to = ["u_clocking.*stage_1*", "u_input.*stage_1*", "u_scheduler.*stage_1*"]
reason = "configuration request levels and the status acknowledge of the four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.*", "u_input.u_config.*"]
to = ["u_registers.*stage_1*"]
reason = "configuration acknowledge and needs-configuration levels and the status request of the four-phase handshakes"

# QUALIFIED DATA
[[crossing]]
scheme = "qualified"
from = ["u_input.u_fifo_write.*"]
to = ["u_input.*"]
reason = "input FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_rate.*"]
to = ["u_rate.*"]
reason = "output FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_registers.*"]
to = ["u_scheduler.*", "u_input.u_config.*"]
reason = "configuration data, held stable while its request is high and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_scheduler.*"]
to = ["u_registers.*"]
reason = "status snapshot, held stable while the status request is high and taken once the synchronized request is seen"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n", "rst_tl_n", "rst_cfg_n"]
to = ["*stage_*"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n", "rst_tl_n"]
to = ["*catch_flop*"]
stages = 3
gated_by = ["*stage_2*", "*write_pointer*", "*read_pointer*"]
modes = ["func"]
reason = "either side's reset sets both FIFO reset catchers asynchronously; each catcher is read only through a two-flop synchronizer and is cleared once the synchronized pointers are zero"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_pix_n", "rst_tl_n", "rst_cfg_n"]
modes = ["shift"]
reason = "the tester holds every reset inactive while it shifts, which the shift constraints state by case analysis"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

[power]
workload = "test=workload"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "byte address of a 32-bit register: bits 1:0 are ignored, as the interface specification's register port says"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field lies above bit 15 (the widest is GRANT[15:0]), so these write data bits are stored nowhere"
