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

# Bring clock buffers to the pins that they drive (flow/lib/clock_leaves.tcl),
# ahead of every measurement below. The detailed placement at the end of
# this hook legalises them.
source $::env(RFD_FLOW)/lib/clock_leaves.tcl
::rfd_leaf_register_sinks BUFx4_ASAP7_75t_L trunk_leaf
::rfd_centre_clock_buffers 10.0 2.0 40.0 BUFx12_ASAP7_75t_L

set ::clock_tree_built 1
source $::env(RFD_SDC)
estimate_parasitics -placement

# Mean slow-corner arrival at a list of clock pins, in ps
proc ::rfd_mean_arrival {pins clock} {
  sta::find_timing_cmd 1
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

set ::rfd_lane_clocks {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq "rfd_lane"} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "core_clk"} {
        lappend ::rfd_lane_clocks $pin
      }
    }
  }
}

proc ::rfd_lane_arrival {} {
  return [::rfd_mean_arrival $::rfd_lane_clocks core_clk]
}

# Delay one branch by a chain of buffers at its root
# Each step puts one buffer between the branch's driver net and the loads
# given, then measures again.
proc ::rfd_delay_branch {name net loads measure target {limit 40}} {
  set step 0
  set now [{*}$measure]
  while {$now < $target - 10.0 && $step < $limit} {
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
set top_registers [::rfd_mean_arrival $core_registers core_clk]
puts [format "clock: top core registers %.1f ps" $top_registers]

# Delay each early lane to the top's registers
# A lane whose registers are clocked more than 15 ps ahead of the top's gets
# a chain of buffers at its clock pin.
foreach pin $::rfd_lane_clocks {
  set lane [get_full_name [get_cells -of_objects $pin]]
  set measure [list apply {{pin latency} {expr {[::rfd_mean_arrival [list $pin] core_clk] + $latency}}} $pin $lane_latency]
  set now [{*}$measure]
  puts [format "clock: %s registers at %.1f ps" $lane $now]
  if {$now < $top_registers - 15.0} {
    set name [regsub -all {[^A-Za-z0-9]} $lane _]
    ::rfd_delay_branch $name [get_nets -of_objects $pin] [list $pin] $measure $top_registers
  }
}

# Bring the control clock to the core registers' arrival
set core_mean [::rfd_mean_arrival $core_registers core_clk]
set control_net [get_nets [[[[ord::get_db_block] findBTerm ctl_clk] getNet] getName]]
set control_loads [get_pins -of_objects $control_net -filter "direction == input"]
# Its tree is short, so the chain is long: 40 buffers left it 73 ps short
# of the core registers on the top of runs 24.
::rfd_delay_branch control_clock $control_net $control_loads \
  [list ::rfd_mean_arrival $control_registers ctl_clk] $core_mean 60
puts [format "clock: lane registers %.1f ps, top core %.1f ps, top control %.1f ps" \
  [expr {[::rfd_lane_arrival] + $lane_latency}] \
  [::rfd_mean_arrival $core_registers core_clk] [::rfd_mean_arrival $control_registers ctl_clk]]

# Balance the top's registers that exchange data with the lanes
# On the routed top of runs 19, u_control/idle_q[5] captured lane 5's
# sta_idle at 747 ps, 120 ps ahead of the top's mean register clock (867 ps)
# and of the lanes' registers (864 ps), and the path missed setup by 43.1 ps
# after the ECO (+14.7 ps at global route). The registers that a lane's
# outputs reach, and those that reach a lane's inputs, are balanced as a
# group like the port registers, ahead of them, so that the port registers
# have the last word.
source $::env(RFD_SDC)
estimate_parasitics -placement
source $::env(RFD_FLOW)/lib/port_skew.tcl
proc ::rfd_lane_register_clock_pins {} {
  set outputs {}
  set inputs {}
  foreach pin $::rfd_lane_pins {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(core_clk|scan_in.*|scan_out.*|scan_en)$} $name]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  set names [dict create]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $names [get_full_name $cell]] && [get_property $cell ref_name] ne "rfd_lane"} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}
set ::rfd_lane_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq "rfd_lane"} {
    lappend ::rfd_lane_pins {*}[get_pins -of_objects $cell]
  }
}
set lane_registers [::rfd_lane_register_clock_pins]
puts "clock: [llength $lane_registers] top registers exchange data with the lanes"
if {[::rfd_balance_register_group $lane_registers core_clk slow 25.0 \
       BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L lane_skew] > 0} {
  source $::env(RFD_SDC)
  estimate_parasitics -placement
}

# Balance the top's own port registers as a group
::rfd_balance_port_registers core_clk slow 25.0 BUFx2_ASAP7_75t_L

# Delay each lane again to the registers it exchanges data with
# Balancing raises the group's mean: on the top of runs 24 it went from
# 901.6 to 936.3 ps after four rounds, while the lanes stood at 896 to 910 ps.
source $::env(RFD_SDC)
estimate_parasitics -placement
set group_mean [::rfd_mean_arrival $lane_registers core_clk]
foreach pin $::rfd_lane_clocks {
  set lane [get_full_name [get_cells -of_objects $pin]]
  set measure [list apply {{pin latency} {expr {[::rfd_mean_arrival [list $pin] core_clk] + $latency}}} $pin $lane_latency]
  if {[{*}$measure] < $group_mean - 15.0} {
    set name [regsub -all {[^A-Za-z0-9]} $lane _]_group
    ::rfd_delay_branch $name [get_nets -of_objects $pin] [list $pin] $measure $group_mean
  }
}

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
