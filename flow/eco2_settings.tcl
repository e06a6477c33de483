# ROUTING OF THE CHANGE
# The touched nets are routed on M2 to M5, which keeps M7 and above, and M6
# but for the via that a rerouted net leaves there, as release 2.1 has them.
# The clock leaf keeps release 2.1's lowest clock layer.
set eco_signal_layers M2-M5
set eco_clock_layers $min_clock_layer-M5
