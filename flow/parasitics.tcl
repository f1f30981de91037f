source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# mostly on M5 (19 ohm/um), so the estimate follows M5.
set_wire_rc -clock -layer M5

# UPPER LAYERS
# The platform gives M8 and M9 no resistance, and the power grid analysis
# stops without one. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
