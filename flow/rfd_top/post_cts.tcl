# After the top's clock tree

# Read the lanes' own insertion delay
# The lane view's step writes the mean clock arrival at the lane's registers,
# counted from its clock pin, for each corner.
set latency_file $::env(RFD_LANE_VIEWS)/rfd_lane_slow.latency
if {![file exists $latency_file]} {
  error "post_cts: $latency_file not found"
}
set file [open $latency_file]
set lane_latency [string trim [read $file]]
close $file

set ::clock_tree_built 1
source $::env(RFD_SDC)
estimate_parasitics -placement

# Mean slow-corner arrival at a list of clock pins, in ps
proc ::rfd_mean_arrival {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $clock slow]} {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $times $clock slow]]}]
      incr count
    }
  }
  if {$count == 0} {
    error "post_cts: no arrival of $clock at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

proc ::rfd_lane_arrival {} {
  set pins [get_pins -of_objects [get_nets lane_clock] -filter "direction == input"]
  return [::rfd_mean_arrival $pins core_clk]
}

# Delay one branch by a chain of buffers at its root
# Each step puts one buffer between the branch's driver net and the loads
# given, then measures again.
proc ::rfd_delay_branch {name net loads measure target} {
  set step 0
  set now [{*}$measure]
  while {$now < $target - 10.0 && $step < 60} {
    incr step
    set buffer ${name}_delay_$step
    insert_buffer -net $net -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name $buffer -net_name ${buffer}_net
    set net [get_nets ${buffer}_net]
    estimate_parasitics -placement
    set now [{*}$measure]
  }
  puts [format "clock: %s delayed by %d buffers to %.1f ps, target %.1f ps" $name $step $now $target]
}

# Measure both sides
set core_registers [all_registers -clock core_clk -clock_pins]
set control_registers [all_registers -clock ctl_clk -clock_pins]
set lane_pin [::rfd_lane_arrival]
set lane_registers [expr {$lane_pin + $lane_latency}]
set top_registers [::rfd_mean_arrival $core_registers core_clk]
puts [format "clock: lane pins %.1f ps, lane registers %.1f ps, top core registers %.1f ps" \
  $lane_pin $lane_registers $top_registers]

# Delay the earlier side
# The lane branch and the top's tree part at the net that drives the lane
# branch's root buffer.
set lane_root_input [get_pins lane_clock_root/A]
set split_net [get_nets -of_objects $lane_root_input]
if {$lane_registers < $top_registers} {
  ::rfd_delay_branch lane_clock $split_net [list $lane_root_input] \
    [list apply {{latency} {expr {[::rfd_lane_arrival] + $latency}}} $lane_latency] $top_registers
} else {
  set loads {}
  foreach pin [get_pins -of_objects $split_net -filter "direction == input"] {
    if {[get_full_name $pin] ne "lane_clock_root/A"} {
      lappend loads $pin
    }
  }
  ::rfd_delay_branch top_clock $split_net $loads \
    [list ::rfd_mean_arrival $core_registers core_clk] $lane_registers
}

# Bring the control clock to the core registers' arrival
set core_mean [::rfd_mean_arrival $core_registers core_clk]
set control_net [get_nets [[[[ord::get_db_block] findBTerm ctl_clk] getNet] getName]]
set control_loads [get_pins -of_objects $control_net -filter "direction == input"]
::rfd_delay_branch control_clock $control_net $control_loads \
  [list ::rfd_mean_arrival $control_registers ctl_clk] $core_mean
puts [format "clock: lane registers %.1f ps, top core %.1f ps, top control %.1f ps" \
  [expr {[::rfd_lane_arrival] + $lane_latency}] \
  [::rfd_mean_arrival $core_registers core_clk] [::rfd_mean_arrival $control_registers ctl_clk]]

# Budget the ports against the balanced tree
source $::env(RFD_SDC)
estimate_parasitics -placement

# Order the top's own scan chains by clock arrival
source $::env(RFD_FLOW)/lib/scan.tcl
scan_reorder $::env(SCAN_CHAINS) [expr {8 * [lindex $::env(SCAN_BLOCK) 1]}]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
