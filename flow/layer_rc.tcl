source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves the grid layers without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock wires are estimated on M5, where the tree's trunks run
set_wire_rc -clock -layer M5
