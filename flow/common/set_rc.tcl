source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock estimate (51 ohm/um) is for thin layers; the tree is routed on the top layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
