source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the flow's own
# IR analysis on the top grid (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock wire (51 ohm/um) made the tree builder see 770 ps of
# insertion across the die. The tree is routed on the upper layers, so the
# estimate takes M5's 19 ohm/um.
set_wire_rc -clock -layer M5
