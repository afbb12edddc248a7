# Block views for one corner

# Load one corner alone
# With several corners loaded, every view would get the slow clock to output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Read the constraints without port drivers
set ::env(RFD_VIEW_SDC) 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Write the views
file mkdir $::env(RFD_VIEWS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RFD_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RFD_VIEWS)/$::env(DESIGN_NAME).lef
puts "abstract: $::env(DESIGN_NAME) $corner view from $::env(ABSTRACT_SOURCE) in $::env(RFD_VIEWS)"
