source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated on M5, where the tree is routed, instead of the platform's mean of all layers.
set_wire_rc -clock -layer M5
