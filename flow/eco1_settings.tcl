# ECO 1
# New cells are legalized among locked ones and may go this far from the
# centre of what they connect to
set eco1_max_displacement_um 20
set eco1_rounds 3
