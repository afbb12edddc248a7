# Top session setup

# Load the kit's wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 a resistance
# The kit leaves them without one, which stops the drop analysis (PSM-0021).
# The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
