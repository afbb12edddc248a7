# Top views for one corner

# Load one corner alone
# The top's settings give no typical set, so it is put together here from
# the TT cells, the lane's typical view and the SRAMs, as the lane does.
set corner $::env(VIEW_CORNER)
if {$corner eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(RFD_LANE_VIEWS)/rfd_lane_typical.lib $::env(RAM_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints without port drivers
set ::env(RFD_VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# Take sign-off's extracted parasitics of this corner
read_spef $::env(VIEW_SPEF)
puts "top_views: parasitics from $::env(VIEW_SPEF)"

# Write the Liberty view
file mkdir $::env(RFD_VIEWS)
set_clock_latency -source 0 [all_clocks]
set liberty $::env(RFD_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty

# Give the view the cells' slew limit
# The view's arcs do not depend on the input slew. The cells' own default is
# 320 ps at every corner.
set stream [open $liberty]
set text [read $stream]
close $stream
if {![regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition         : 320;" text]} {
  error "top_views: no time unit of 1ps in $liberty"
}
set stream [open $liberty w]
puts -nonewline $stream $text
close $stream
puts "top_views: wrote $liberty"

# Write the abstract
# Every session writes the same abstract. It goes to a name of its own first,
# so that a session that stops halfway leaves no cut file under the final name.
set lef $::env(RFD_VIEWS)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef.$corner
file rename -force $lef.$corner $lef
puts "top_views: wrote $lef"
puts "top_views: $::env(DESIGN_NAME) $corner view from 6_final in $::env(RFD_VIEWS)"
