# LAYER ADJUSTMENTS
# The platform reserves a flat 0.25 of every layer. The upper layers, whose
# pin access is easy, keep 0.10, which the north band needs where the core
# buses converge (see flow/place_pre.tcl). Set here, not in FASTROUTE_TCL,
# because the placer reads that file too.
# M6 keeps 0.05, because its straps every 5.4 um already take 12% of its
# tracks, and one M6 edge stayed over the 0.10 reserve beside a strap.
# M4 keeps 0.05 too: the bank pins are on M4 along the channel edge of each
# bank, and one M4 edge over bank 0's pins stayed over the 0.10 reserve.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10
