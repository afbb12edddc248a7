# Clock the ingest registers earlier, after the tree and its port balancing

# Why
# The ingest inputs reach the lane's registers straight from the pins, with
# a budget of -50 to 560 ps against the mean clock arrival. On the frozen
# lane (runs 16) the tree clocked the ingest registers 36 ps after the
# budget's reference at FF and 25 ps after it at SS, so that hold at FF took
# up to eleven hold buffers, whose delay at SS (2.5 times that at FF) then
# closed the setup side: -28.7 ps of setup beside -1.0 ps of hold at global
# route. A clock that comes earlier gains hold at FF for less than it costs
# setup at SS (about 1.5 : 1, against 2.5 : 1 for a hold buffer), so moving
# the clock gates of those registers up the tree opens the window.
#
# How
# The clock gates whose registers are nearly all ingest registers are moved,
# one tree level at a time, to the net that drives the buffer above them,
# while their registers' mean arrival stays within the limit of the mean of
# all registers at every corner (sign-off holds port registers to 50 ps of
# that mean; the limit keeps room for routing). Where one level goes past
# the limit, delay buffers between the new net and the gate bring it back.
# Registers are measured with the placement estimates of the session.

# Rising clock arrival at a pin for each corner, in ps: {corner ps ...}
proc ::rfd_arrivals {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    return {}
  }
  set out {}
  dict for {corner time} [dict get $times $clock] {
    dict set out $corner [sta::time_sta_ui $time]
  }
  return $out
}

# Mean arrival over pins at each corner: {corner ps ...}
proc ::rfd_mean_arrivals {pins clock} {
  sta::find_timing_cmd 1
  set sums {}
  set counts {}
  foreach pin $pins {
    dict for {corner time} [::rfd_arrivals $pin $clock] {
      dict incr counts $corner
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  set means {}
  dict for {corner sum} $sums {
    dict set means $corner [expr {$sum / [dict get $counts $corner]}]
  }
  return $means
}

# The clock gate above a register, or "" where none is met before the root
proc ::rfd_gate_above {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set up [$driver getInst]
    if {[string match ICG* [[$up getMaster] getName]]} {
      return $up
    }
    set in [$up findITerm A]
    if {$in eq "NULL"} {
      return ""
    }
    set net [$in getNet]
  }
  return ""
}

# The net one buffer above a net, or NULL at the root
proc ::rfd_net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set up [$driver getInst]
  if {![string match BUF* [[$up getMaster] getName]]} {
    return NULL
  }
  set in [$up findITerm A]
  if {$in eq "NULL"} {
    return NULL
  }
  return [$in getNet]
}

if {![info exists ::rfd_ingest_skew_count]} {
  set ::rfd_ingest_skew_count 0
}

proc ::rfd_advance_ingest {clock ports limit buffer_cell} {
  set block [ord::get_db_block]
  set left_nets {}
  # The ingest registers and their clock gates
  # Names in the database escape brackets, so instances are taken from the
  # timing graph's objects, not looked up by name.
  set regs {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set regs [get_full_name $cell] $cell
  }
  set gates {}
  set gate_objects {}
  dict for {name cell} $regs {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set gate [::rfd_gate_above $inst]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $name
      dict set gate_objects [$gate getName] $gate
    }
  }
  set all_pins [all_registers -clock_pins]
  # The mean of all registers is read once: moving a gate of about 130
  # registers shifts it by about 1 ps, which the limit's room covers.
  set means [::rfd_mean_arrivals $all_pins $clock]
  set moved 0
  dict for {gate_name names} $gates {
    # Count every register below the gate
    set below 0
    foreach pin $all_pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set g [::rfd_gate_above $inst]
      if {$g ne "" && [$g getName] eq $gate_name} {
        incr below
      }
    }
    if {$below == 0 || [llength $names] < 0.9 * $below} {
      puts [format "ingest_skew: %s clocks %d registers, %d of them ingest: left alone" $gate_name $below [llength $names]]
      continue
    }
    set gate [dict get $gate_objects $gate_name]
    set gate_clk [$gate findITerm CLK]
    set pins {}
    foreach n $names {
      foreach pin [get_pins -of_objects [dict get $regs $n]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          lappend pins $pin
        }
      }
    }
    set start [::rfd_mean_arrivals $pins $clock]
    set levels 0
    set delays 0
    while {1} {
      set up [::rfd_net_above [$gate_clk getNet]]
      if {$up eq "NULL"} {
        break
      }
      set old [$gate_clk getNet]
      lappend left_nets $old
      $gate_clk disconnect
      $gate_clk connect $up
      estimate_parasitics -placement
      set after [::rfd_mean_arrivals $pins $clock]
      set over 0
      dict for {corner time} $after {
        if {$time < [dict get $means $corner] - $limit} {
          set over 1
        }
      }
      incr levels
      if {!$over} {
        continue
      }
      # Past the limit: delay buffers between the new net and the gate
      while {$over && $delays < 6} {
        incr delays
        set buffer ingest_skew_[incr ::rfd_ingest_skew_count]
        insert_buffer -net [get_nets [[$gate_clk getNet] getName]] \
          -load_pins [get_pins $gate_name/CLK] -buffer_cell $buffer_cell \
          -buffer_name $buffer -net_name ${buffer}_net
        estimate_parasitics -placement
        set after [::rfd_mean_arrivals $pins $clock]
        set over 0
        dict for {corner time} $after {
          if {$time < [dict get $means $corner] - $limit} {
            set over 1
          }
        }
      }
      break
    }
    incr moved
    set text {}
    dict for {corner time} [::rfd_mean_arrivals $pins $clock] {
      lappend text [format "%s %.1f -> %.1f ps (all registers %.1f)" $corner \
        [dict get $start $corner] $time [dict get $means $corner]]
    }
    puts [format "ingest_skew: %s (%d ingest registers of %d) up %d levels, %d delay buffers: %s" \
      $gate_name [llength $names] $below $levels $delays [join $text ", "]]
  }
  # Take off the buffers left with no load
  set removed 0
  foreach net [lsort -unique $left_nets] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set above [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $above
    }
  }
  puts "ingest_skew: $moved clock gates moved, $removed clock buffers left without load taken off"
  return $moved
}
