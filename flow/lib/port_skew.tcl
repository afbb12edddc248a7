# Balance the port registers' clock arrivals as a group, after the tree
#
# Sign-off holds the registers on port paths to 50 ps (5% of the period) of
# their mean clock arrival at every corner. The tree builder balances all
# registers alike, so a port register on a short branch can sit far from the
# mean of the port registers: the lane's latest was 52.9 ps after it and the
# top's earliest 63.0 ps before it (runs 13 and 14). Each register that is
# clocked more than the window ahead of the mean gets a delay buffer between
# its leaf net and its clock pin, shared by the early registers of that leaf,
# and the arrivals are measured again. Where the late side is the wider, the
# registers well ahead of the latest are delayed instead, which raises the
# mean. No register is made earlier.

# Clock pins of the registers on port paths
# The clock, scan and test ports are left out, as in the functional modes.
proc ::rfd_port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(core_clk|ctl_clk|scan_in.*|scan_en)$} $name]} {
      continue
    }
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_out} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set names [dict create]
  # A name without a slash is a port of the block itself.
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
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

# Rising clock arrival of a clock pin at one corner, in ps
proc ::rfd_clock_pin_arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc ::rfd_balance_port_registers {clock corner window buffer_cell {strong_cell BUFx4_ASAP7_75t_L} {label port_skew} {refresh {estimate_parasitics -placement}}} {
  set pins [::rfd_port_register_clock_pins]
  if {![llength $pins]} {
    error "port_skew: no register on a port path"
  }
  return [::rfd_balance_register_group $pins $clock $corner $window $buffer_cell $strong_cell $label $refresh]
}

# Balance any group of register clock pins the same way, naming the delay
# buffers after the group. The refresh script brings the parasitics up to
# date after each round of buffers.
# Each round delays an early leaf by one buffer, about 18 ps at SS. The top's
# tree spread its port registers over 162 ps before balancing (runs 24), so
# up to ten rounds are allowed, and the loop ends as soon as the group fits.
proc ::rfd_balance_register_group {pins clock corner window buffer_cell strong_cell label {refresh {estimate_parasitics -placement}}} {
  set inserted 0
  for {set round 1} {$round <= 10} {incr round} {
    sta::find_timing_cmd 1
    set arrivals [dict create]
    set sum 0.0
    foreach pin $pins {
      set time [::rfd_clock_pin_arrival $pin $clock $corner]
      if {$time ne ""} {
        dict set arrivals [get_full_name $pin] [list $pin $time]
        set sum [expr {$sum + $time}]
      }
    }
    set count [dict size $arrivals]
    if {$count == 0} {
      error "$label: no arrival of $clock at the [llength $pins] registers"
    }
    set mean [expr {$sum / $count}]
    set earliest 1e9
    set latest -1e9
    dict for {name entry} $arrivals {
      set time [lindex $entry 1]
      set earliest [expr {min($earliest, $time)}]
      set latest [expr {max($latest, $time)}]
    }
    set spread [expr {max($latest - $mean, $mean - $earliest)}]
    # Registers under the threshold are delayed: those more than the window
    # ahead of the mean, or, where the late side is the wider, every one
    # more than twice the window ahead of the latest, which raises the mean.
    set threshold [expr {max($mean - $window, $latest - 2.0 * $window)}]
    set early [dict create]
    set late 0
    dict for {name entry} $arrivals {
      lassign $entry pin time
      if {$time < $threshold} {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend early $net $pin
      } elseif {$time > $mean + $window} {
        incr late
      }
    }
    puts [format "$label: round %d, %d registers, mean %.1f ps, from %.1f to %.1f ps, widest %.1f ps, %d leaves to delay, %d registers late" \
      $round $count $mean $earliest $latest $spread [dict size $early] $late]
    if {$spread <= $window || ![dict size $early]} {
      break
    }
    # A delay buffer that drives more than four registers is the strong
    # cell: on the top of runs 18 a BUFx2 drove ten crossbar registers over
    # 50 um, 62.5 ps of clock slew at TT on global-route estimates.
    dict for {net loads} $early {
      incr inserted
      set buffer ${label}_${inserted}
      set cell [expr {[llength $loads] > 4 ? $strong_cell : $buffer_cell}]
      insert_buffer -net [get_nets $net] -load_pins $loads -buffer_cell $cell \
        -buffer_name $buffer -net_name ${buffer}_net
    }
    uplevel #0 $refresh
  }
  puts "$label: $inserted delay buffers on the group's clock"
  return $inserted
}
