# Block views for one corner

# Load one corner alone
# With several corners loaded, every view would get the slow clock to output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Read the constraints without port drivers
# A database with a built tree gives propagated clocks and budgets against it.
set ::env(RFD_VIEW_SDC) 1
if {$::env(ABSTRACT_SOURCE) ni {3_place 3_5_place_dp}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# Take the extracted parasitics where the block is routed
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
  puts "abstract: parasitics from $spef"
} elseif {[string match 5_1_grt* $::env(ABSTRACT_SOURCE)] && [grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "abstract: parasitics estimated from the global routes"
} else {
  estimate_parasitics -placement
  puts "abstract: parasitics estimated from placement"
}

# Write the views and the registers' mean clock arrival
# The top delays its own tree against that arrival.
file mkdir $::env(RFD_VIEWS)
set latency [mean_clock_arrival core_clk]
set file [open $::env(RFD_VIEWS)/$::env(DESIGN_NAME)_$corner.latency w]
puts $file [format %.1f $latency]
close $file
puts [format "abstract: mean register clock arrival %.1f ps" $latency]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RFD_VIEWS)/$::env(DESIGN_NAME)_$corner.lib

# Give the view the cells' slew limit
# The view's arcs do not depend on the input slew, so without a limit the
# top could drive a pin with any edge unseen (runs 18: up to 2.6 ns at a
# lane's scan input). The cells' own default is 320 ps at every corner.
set view $::env(RFD_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
set stream [open $view]
set text [read $stream]
close $stream
if {![regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition         : 320;" text]} {
  error "abstract: no time unit of 1ps in $view"
}
set stream [open $view w]
puts -nonewline $stream $text
close $stream

# Claim every lane layer before routing
# The routed lane occupies M1 to its top routing layer and the cuts between,
# so a view from an earlier stage must block the same layers, or the top could
# route where the lane's own wires will be.
if {$::env(ABSTRACT_SOURCE) ni {5_route 6_final}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0 && [$layer getType] ne "CUT"} {
      continue
    }
    if {[$layer getNumber] > [$top_layer getNumber]} {
      continue
    }
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  puts "abstract: every layer up to $::env(MAX_ROUTING_LAYER) claimed ahead of routing"
}

# Keep the old LEF where nothing changed
# The top's stages from synthesis on depend on the LEF's date, and a view
# taken from a later stage of the lane has the same pins and obstructions.
set lef $::env(RFD_VIEWS)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef.new

set same 0
if {[file exists $lef]} {
  set old [open $lef]
  set new [open $lef.new]
  set same [expr {[read $old] eq [read $new]}]
  close $old
  close $new
}
if {$same} {
  file delete $lef.new
  puts "abstract: $lef unchanged"
} else {
  file rename -force $lef.new $lef
  puts "abstract: wrote $lef"
}
puts "abstract: $::env(DESIGN_NAME) $corner view from $::env(ABSTRACT_SOURCE) in $::env(RFD_VIEWS)"
