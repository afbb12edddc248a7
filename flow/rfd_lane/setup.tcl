# Lane session setup

# Load the kit's wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The kit's clock estimate is 51 ohm/um, and the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5
