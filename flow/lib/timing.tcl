# Placed timing at the slow corner

# Load the slow corner alone
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Summarize
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Name the unit of a pin by its first hierarchy level
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return "(lane ports)"
}

# Sort the failing endpoints by unit
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
set routes {}
set worst {}
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict incr routes $key
  if {![dict exists $worst $key]} {
    dict set worst $key [get_property $path slack]
  }
}
puts "timing: [llength $paths] failing endpoints (at most 2000 counted)"
foreach key [lsort [dict keys $routes]] {
  puts [format "timing: %-40s %5d endpoints, worst %s" $key [dict get $routes $key] [dict get $worst $key]]
}

# Show the worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance} -digits 1
