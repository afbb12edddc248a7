# Routed parasitics for the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Extract in a session that writes no database
# The extractor rebuilds each net's wire, and a routed database written after
# it has lost the router's patch shapes (minimum area and spacing fixes).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
puts "extract: wrote $::env(RESULTS_DIR)/5_2_route.spef"
