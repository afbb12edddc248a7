# Arrivals and required times at the lanes' pins on the routed top
#
# Reads the top's final database with its extracted parasitics and the
# lane's views, in the mode given by SIGNOFF_MODE, and writes one line for
# each lane pin and corner: the arrival of an input, or the required time of
# an output, counted from the mean clock arrival at that lane's registers
# (the lane's clock pin plus the insertion delay of the lane's view). Inputs
# give their latest arrival at the slow corner and their earliest at the fast
# one; outputs the latest time that the top's setup allows and the earliest
# that its hold allows. scripts/lane_budgets.py turns the lines into the
# lane's port budgets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
set ::SIGNOFF_MODE $::env(ARRIVALS_MODE)
set ::clock_tree_built 1
read_sdc $::env(RFD_SDC)
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# The lane's insertion delay at each corner, from its views
foreach corner $::env(CORNERS) {
  set file [open $::env(RFD_LANE_VIEWS)/rfd_lane_$corner.latency]
  set latency($corner) [string trim [read $file]]
  close $file
}

set out [open $::env(ARRIVALS_FILE) w]
puts $out "# lane pin direction corner kind time_ps (from the lane's mean register clock)"
set lanes 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ne "rfd_lane"} {
    continue
  }
  incr lanes
  set lane [get_full_name $cell]
  set clock_pin [get_pins $lane/core_clk]
  set clock_times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  if {![dict exists $clock_times core_clk]} {
    error "lane_arrivals: no arrival of core_clk at $lane/core_clk"
  }
  foreach corner $::env(CORNERS) {
    set mean($corner) [expr {[sta::time_sta_ui [dict get $clock_times core_clk $corner]] + $latency($corner)}]
  }
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "core_clk"} {
      continue
    }
    set direction [get_property $pin direction]
    foreach corner $::env(CORNERS) {
      set kind [expr {$corner eq "fast" ? "min" : "max"}]
      if {$direction eq "input"} {
        set paths [find_timing_paths -corner $corner -path_delay $kind -to $pin]
      } else {
        set paths [find_timing_paths -corner $corner -path_delay $kind -through $pin]
      }
      if {![llength $paths]} {
        puts $out "$lane $name $direction $corner $kind none"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set arrival ""
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
          set arrival [get_property $point arrival]
        }
      }
      if {$arrival eq ""} {
        error "lane_arrivals: the path through $lane/$name does not name the pin"
      }
      if {$direction eq "input"} {
        set time [expr {$arrival - $mean($corner)}]
      } elseif {$kind eq "max"} {
        # The latest arrival at the pin that the top's setup allows
        set time [expr {$arrival + $slack - $mean($corner)}]
      } else {
        # The earliest arrival at the pin that the top's hold allows
        set time [expr {$arrival - $slack - $mean($corner)}]
      }
      puts $out [format "%s %s %s %s %s %.1f" $lane $name $direction $corner $kind $time]
    }
  }
}
close $out
if {$lanes == 0} {
  error "lane_arrivals: no lane in the top"
}
puts "lane_arrivals: $lanes lanes written to $::env(ARRIVALS_FILE)"
