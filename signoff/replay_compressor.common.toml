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
to = ["u_input.u_fifo_read.u_write_pointer_sync.stage_1*", "u_input.u_fifo_write.u_read_pointer_sync.stage_1*"]
reason = "Gray-coded pointers of the input FIFO, each bit through a two-flop synchronizer in the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate.u_output_fifo.write_gray*", "u_rate.u_output_fifo.read_gray*"]
to = ["u_rate.u_output_fifo.u_write_pointer_sync.stage_1*", "u_rate.u_output_fifo.u_read_pointer_sync.stage_1*"]
reason = "Gray-coded pointers of the output FIFO, each bit through a two-flop synchronizer in the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate.u_output_fifo.far_seen", "u_rate.u_output_fifo.u_tl_catcher.u_sync.stage_2"]
to = ["u_rate.u_output_fifo.u_far_seen_sync.stage_1", "u_rate.u_output_fifo.u_far_caught_sync.stage_1"]
reason = "levels of the output FIFO's reset handshake: the transport side's synchronized catcher and the core side's record of having seen it, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo_write.far_seen", "u_input.u_fifo_read.u_catcher.u_sync.stage_2"]
to = ["u_input.u_fifo_read.u_far_seen_sync.stage_1", "u_input.u_fifo_write.u_far_caught_sync.stage_1"]
reason = "levels of the input FIFO's reset handshake: the core side's synchronized catcher and the pixel side's record of having seen it, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_core_link.request", "u_scheduler.u_config.config_ack", "u_scheduler.u_config.needs_config"]
to = ["u_clocking.u_request_sync.stage_1", "u_registers.u_core_link.u_sync.stage_1*"]
reason = "request, acknowledge and needs-configuration levels of the four-phase configuration handshake with the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_pix_link.request", "u_input.u_config.ack", "u_input.u_config.needs_config"]
to = ["u_input.u_config.u_request_sync.stage_1", "u_registers.u_pix_link.u_sync.stage_1*"]
reason = "request, acknowledge and needs-configuration levels of the four-phase configuration handshake with the pixel side"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.u_status.status_request", "u_registers.u_status_link.ack"]
to = ["u_registers.u_status_link.u_sync.stage_1", "u_scheduler.u_status.u_ack_sync.stage_1"]
reason = "request and acknowledge levels of the four-phase status handshake"

# QUALIFIED DATA
[[crossing]]
scheme = "qualified"
from = ["u_input.u_fifo_write.entry*"]
to = ["u_input.u_fifo_read.read_word*", "u_input.u_fifo_read.frame_start_read"]
reason = "input FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_rate.u_output_fifo.storage*"]
to = ["u_rate.u_tl_port.tl_data*", "u_rate.u_tl_port.tl_start", "u_rate.u_tl_port.tl_end", "u_rate.u_tl_port.packet_open", "u_rate.u_tl_port.words_owed*"]
reason = "output FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_core_link.data*"]
to = ["u_scheduler.u_config.shadow_width*", "u_scheduler.u_config.shadow_height*", "u_scheduler.u_config.shadow_grant*", "u_scheduler.u_config.shadow_full"]
reason = "core configuration word, held stable while its request is high and taken into the shadow once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_pix_link.data*"]
to = ["u_input.u_config.shadow_x_first*", "u_input.u_config.shadow_x_end*", "u_input.u_config.shadow_y_first*", "u_input.u_config.shadow_y_end*"]
reason = "pixel-side configuration word, held stable while its request is high and taken into the window shadow once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_scheduler.u_status.status_data*"]
to = ["u_registers.list_pending", "u_registers.core_configured", "u_registers.line_period*", "u_registers.frame_period*", "u_registers.abandon_count*", "u_registers.list_rectangles*", "u_registers.list_rate*", "u_registers.list_number*", "u_registers.wake_cycles*", "u_registers.frame_count*", "u_registers.irq_status*", "u_registers.cfg_irq"]
reason = "status snapshot, held stable while the status request is high and taken, with the interrupt causes it raises, once the synchronized request is seen"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clocking.u_core_reset_sync.stage_*"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-flop reset synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_input.u_pix_reset.stage_*"]
modes = ["func"]
reason = "the pixel reset asserts asynchronously and is released through a two-flop reset synchronizer in clk_pix"

[[crossing]]
scheme = "reset"
from = ["rst_tl_n"]
to = ["u_rate.u_tl_reset_sync.stage_*"]
modes = ["func"]
reason = "the transport reset asserts asynchronously and is released through a two-flop reset synchronizer in clk_tl"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_registers.u_reset_sync.stage_*"]
modes = ["func"]
reason = "the register port reset asserts asynchronously and is released through a two-flop reset synchronizer in clk_cfg"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_core_n"]
to = ["u_input.u_fifo_write.u_catcher.catch_flop", "u_input.u_fifo_read.u_catcher.catch_flop"]
stages = 3
gated_by = ["u_input.u_fifo_write.u_catcher.u_sync.stage_2", "u_input.u_fifo_read.u_catcher.u_sync.stage_2", "u_input.u_fifo_write.far_seen", "u_input.u_fifo_write.u_far_caught_sync.stage_2", "u_input.u_fifo_read.u_far_seen_sync.stage_2", "u_input.u_fifo_write.write_pointer*", "u_input.u_fifo_write.u_read_pointer_sync.stage_2*", "u_input.u_fifo_read.read_pointer*", "u_input.u_fifo_read.u_write_pointer_sync.stage_2*"]
modes = ["func"]
reason = "either side's reset sets both input FIFO reset catchers asynchronously; each catcher is read only through a two-flop synchronizer and is cleared once the other side has seen it and the synchronized pointers are zero"

[[crossing]]
scheme = "reset"
from = ["rst_tl_n", "rst_core_n"]
to = ["u_rate.u_output_fifo.u_core_catcher.catch_flop", "u_rate.u_output_fifo.u_tl_catcher.catch_flop"]
stages = 3
gated_by = ["u_rate.u_output_fifo.u_core_catcher.u_sync.stage_2", "u_rate.u_output_fifo.u_tl_catcher.u_sync.stage_2", "u_rate.u_output_fifo.far_seen", "u_rate.u_output_fifo.u_far_caught_sync.stage_2", "u_rate.u_output_fifo.u_far_seen_sync.stage_2", "u_rate.u_output_fifo.write_binary*", "u_rate.u_output_fifo.u_read_pointer_sync.stage_2*", "u_rate.u_output_fifo.read_binary*", "u_rate.u_output_fifo.u_write_pointer_sync.stage_2*"]
modes = ["func"]
reason = "either side's reset sets both output FIFO reset catchers asynchronously; each catcher is read only through a two-flop synchronizer and is cleared once the other side has seen it and the synchronized pointers are zero"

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
