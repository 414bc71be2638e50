source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value (51 ohm/um) is far above the M5 that the tree is routed on.
set_wire_rc -clock -layer M5

# M8 and M9 carry no resistance in the platform, which stops drop analysis of the top grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
