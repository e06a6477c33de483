include = ["signoff/replay_compressor.limits.toml", "signoff/replay_compressor.power.toml",
           "signoff/replay_compressor.common.toml"]
name = "replay_compressor_eco2"
design = "eco/replay_compressor_eco2.json"

[files]
synth = "build/eco2/1_synth.v"
def = "build/eco2/6_final.def"
gds = "build/eco2/6_final.gds"

# METAL-ONLY CHANGE
# The change may rewire M1 to M6 and the vias V1 to V5: its routes stay on
# M2 to M5, with vias down to the cells' M1 pins, and a rerouted net leaves
# one via on M6. The layers listed here are held: V6 and M7, and the supply
# grid's V7 to M9.
[frozen]
start = "build/replay_compressor/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.2 is made in metal only on release 2.1's routed layout, from its spare cells: the frame interrupt (IRQ_STATUS[2], IRQ_ENABLE[2]) and the new ID value"

# CROSSINGS OF THE CHANGE
# The frame cause's flop takes the snapshot's bit 0 as the interrupt flops do
[[crossing]]
scheme = "qualified"
from = ["u_scheduler.u_status.status_data*"]
to = ["spare_registers_00_dff_0"]
reason = "status snapshot bit 0, held stable while the status request is high and taken into the frame cause's flop in the capture cycle, as the other interrupt causes are"

# GOALS OF THE ECO
# No cell is added, removed, resized or moved. The nets rerouted are the
# ones that the change touches, counted in run record r16.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35

# Release 2.1's goals hold for the layout it is made on
[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "placed_cells"
max = 104035.0
