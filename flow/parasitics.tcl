source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires run on M5, at about a third of the platform's clock resistance
set_wire_rc -clock -layer M5

# the platform gives M8 and M9 no resistance, which stops the drop analysis of the top's grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
