# Flat timing across both levels

# Pick the mode and corner
# The lanes enter as their own final netlists with their own extracted
# parasitics, so paths that cross a lane's edge are timed whole. Hold inside a
# lane reads a few ps worse here than at the lane's own level.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lane_out $::env(FLAT_LANE_OUT)
set top_out $::env(FLAT_TOP_OUT)
set tag [dict get {slow SS fast FF} $corner]
puts "flat: mode $mode, corner $corner"

# Read the cells, the macros and both netlists
set libs [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_${tag}_nldm_*.lib* \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_${tag}_nldm_*.lib]
foreach lib [concat $libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib]] {
  read_liberty $lib
}
foreach netlist [list $lane_out/layout/final.v $top_out/layout/final.v] {
  if {![file exists $netlist]} {
    puts "flat: FAIL $netlist not found"
    exit 1
  }
  read_verilog $netlist
}
link_design rfd_top

# Read the constraints against the built trees
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Read the parasitics of each level
proc spef_of {out corner} {
  set found [glob -nocomplain $out/parasitics/*.spef]
  foreach spef $found {
    set name [file rootname [file tail $spef]]
    if {[string match -nocase "*[dict get {slow SS fast FF} $corner]*" $name] || [string match -nocase "*$corner*" $name]} {
      return $spef
    }
  }
  puts "flat: FAIL no $corner parasitics among: $found"
  exit 1
}
read_spef [spef_of $top_out $corner]
set lanes 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq "rfd_lane"} {
    read_spef -path [get_full_name $cell] [spef_of $lane_out $corner]
    incr lanes
  }
}
if {$lanes == 0} {
  puts "flat: FAIL no lane instances in rfd_top"
  exit 1
}
puts "flat: $lanes lanes read with their own parasitics"

# Report the worst paths and judge both checks
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failed 0
foreach {check slack} [list setup $setup hold $hold] {
  set state [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$state eq "FAIL"} {
    incr failed
  }
  puts [format "flat: %s %s %s %s worst slack %.1f ps" $state $mode $corner $check $slack]
}
exit [expr {$failed ? 1 : 0}]
