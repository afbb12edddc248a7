# Timing ECO by threshold voltage (ECO=vt and ECO=wire), sourced by eco.tcl
#
# The routed parasitics are loaded into each corner. Drivers of nets near the
# slew limit are swapped to faster cells first. With ECO=wire a net that
# stays over it with the fastest driver is split by eco_split.tcl, far clock
# drivers are moved, and their nets are routed again. Cells
# on failing setup paths are then swapped to faster ones, and cells on
# failing hold paths to slower ones, each a step at a time (RVT, LVT, SLVT
# from slow to fast). An LVT, RVT and SLVT cell of one name have the same
# footprint and pins, so every wire stands. The swaps are plain master swaps:
# the resizer's own swaps, made in an incremental global route, took the
# wires off the cells' nets. The stage stops if a swap changed a footprint,
# added or removed a cell, or took a net's wires.

set db [ord::get_db]
set block [ord::get_db_block]

# A cell is sped up only where every path through it keeps this much hold
# slack, and slowed down only where every path keeps this much setup slack.
set hold_floor 15.0
set ::rfd_hold_floor $hold_floor
set setup_floor 60.0
set hold_step_floor 20.0


proc ::rfd_twin {master direction} {
  set name [$master getName]
  if {[regexp {^(ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $name]} {
    return NULL
  }
  if {$direction eq "faster"} {
    set found [expr {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] || [regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L twin]}]
  } else {
    set found [expr {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin] || [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R twin]}]
  }
  if {!$found} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# The worst slack of any path through a cell (max or min)
proc ::rfd_cell_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Read the cells that drive each path, with their delays
# The endpoint's own cell is left out of the list and given apart. All paths
# are read before any slack query or swap, which make the found paths stale.
# A path that starts or ends at a port of the block has no register there:
# on the lane of runs 24 a hold path from an input port stopped the ECO
# ('TypeError in method sta_to_db_inst').
proc ::rfd_path_inst {point} {
  if {[string first / [get_full_name $point]] < 0} {
    return NULL
  }
  set cell [get_cells -quiet -of_objects $point]
  if {[llength $cell] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst [lindex $cell 0]]
}

proc ::rfd_read_paths {paths} {
  set result {}
  set ::rfd_path_ends {}
  set ::rfd_path_starts {}
  foreach path $paths {
    lappend ::rfd_path_ends [::rfd_path_inst [get_property $path endpoint]]
    lappend ::rfd_path_starts [::rfd_path_inst [get_property $path startpoint]]
    set cells {}
    set previous ""
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] > 0 && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
          set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
          lappend cells [list $inst $delay]
        }
      }
      set previous $arrival
    }
    lappend result $cells
  }
  return $result
}

# The cell that drives a register's clock pin
proc ::rfd_clock_driver {inst} {
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return NULL
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return NULL
      }
      return [$driver getInst]
    }
  }
  return NULL
}

# Whether every register on a clock driver keeps its floors when the clock
# comes earlier (setup into it, hold out of it) or later (the other way)
proc ::rfd_clock_loads_keep {driver side setup_floor hold_floor} {
  set net NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {![$iterm isClocked] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return 0
    }
    foreach pin_iterm [$load getITerms] {
      if {[$pin_iterm getNet] eq "NULL" || [[$pin_iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin "[$load getName]/[[$pin_iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set output [expr {[[$pin_iterm getMTerm] getIoType] eq "OUTPUT"}]
      if {$output == ($side eq "earlier")} {
        set kind min
        set floor $hold_floor
      } else {
        set kind max
        set floor $setup_floor
      }
      set slack [get_property $pin slack_$kind]
      if {$slack ne "" && $slack ne "INF" && $slack < $floor} {
        return 0
      }
    }
  }
  return 1
}

proc ::rfd_clock_step {end_inst start_inst setup_floor} {
  set driver [::rfd_clock_driver $end_inst]
  if {$driver ne "NULL"} {
    set twin [::rfd_twin [$driver getMaster] faster]
    if {$twin ne "NULL" && [::rfd_clock_loads_keep $driver earlier $setup_floor $::rfd_hold_floor]} {
      return [list $driver $twin]
    }
  }
  set driver [::rfd_clock_driver $start_inst]
  if {$driver ne "NULL" && ![dict exists $::rfd_vt_keep [$driver getName]]} {
    set twin [::rfd_twin [$driver getMaster] slower]
    if {$twin ne "NULL" && [::rfd_clock_loads_keep $driver later $setup_floor $::rfd_hold_floor]} {
      return [list $driver $twin]
    }
  }
  return ""
}

# Setup with no cell of the path left to speed up: the clock moves by one
# step, the other way from the hold step. The capturing register's clock
# driver goes to its slower twin, or else the launching register's to its
# faster twin, where every register on that driver keeps the hold floor and
# the setup floor on the side that the move takes from. A clock driver sped
# up for slew is not slowed. On the lane of runs 28,
# u_scatter/g_stream[1].u_packer/slot0_end into
# u_banks/g_bank[0].u_queue/entry_data[0][83] missed by 3.7 ps at SS with
# every data cell SLVT; several registers launch into that endpoint, so the
# launching side's clock alone gained 0.01 ps.
set ::rfd_setup_step_floor 20.0

proc ::rfd_clock_step_setup {end_inst start_inst setup_floor} {
  set driver [::rfd_clock_driver $end_inst]
  if {$driver ne "NULL" && ![dict exists $::rfd_vt_keep [$driver getName]]} {
    set twin [::rfd_twin [$driver getMaster] slower]
    if {$twin ne "NULL" && [::rfd_clock_loads_keep $driver later $setup_floor $::rfd_hold_floor]} {
      return [list $driver $twin]
    }
  }
  set driver [::rfd_clock_driver $start_inst]
  if {$driver ne "NULL"} {
    set twin [::rfd_twin [$driver getMaster] faster]
    if {$twin ne "NULL" && [::rfd_clock_loads_keep $driver earlier $setup_floor $::rfd_hold_floor]} {
      return [list $driver $twin]
    }
  }
  return ""
}

# Swap one cell a path, in rounds, until no path is under its margin
# The rounds go on while they swap, up to 40: on the lane of runs 28 the
# setup rounds stopped at the earlier limit of twelve with a cell swapped in
# the last round and -3.7 ps left.
proc ::rfd_vt_rounds {kind margin floor} {
  set total 0
  set direction [expr {$kind eq "setup" ? "faster" : "slower"}]
  set delay_kind [expr {$kind eq "setup" ? "max" : "min"}]
  set guard_kind [expr {$kind eq "setup" ? "min" : "max"}]
  for {set round 1} {$round <= 40} {incr round} {
    set paths [find_timing_paths -path_delay $delay_kind -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} {
      break
    }
    set count [llength $paths]
    set chosen [dict create]
    set path_cells [::rfd_read_paths $paths]
    set path_ends $::rfd_path_ends
    set path_starts $::rfd_path_starts
    foreach cells $path_cells end_inst $path_ends start_inst $path_starts {
      # Setup takes the slowest cell that can go faster; hold takes the cell
      # with the most setup slack that can go slower.
      set best ""
      set best_score -1e9
      foreach item $cells {
        lassign $item inst delay
        set twin [::rfd_twin [$inst getMaster] $direction]
        if {$twin eq "NULL"} {
          continue
        }
        # A driver sped up for slew is not slowed again
        if {$direction eq "slower" && [dict exists $::rfd_vt_keep [$inst getName]]} {
          continue
        }
        set guard [::rfd_cell_slack $inst $guard_kind]
        if {$guard < $floor} {
          continue
        }
        set score [expr {$kind eq "setup" ? $delay : $guard}]
        if {$score > $best_score} {
          set best [list $inst $twin]
          set best_score $score
        }
      }
      # Hold with no cell of the path left to slow: the capturing register
      # goes to its slower twin, whose hold time is shorter. On the lane of
      # runs 20, ing_data[122] into u_ingest/tail_data_q[122] held six RVT
      # hold buffers and missed by 0.05 ps at FF; the register's SDFHx1 in
      # RVT instead of LVT gained 2.4 ps of hold there, and its own paths
      # kept over 800 ps of setup.
      if {$best eq "" && $kind eq "hold" && $end_inst ne "NULL" && ![[$end_inst getMaster] isBlock]} {
        set twin [::rfd_twin [$end_inst getMaster] slower]
        if {$twin ne "NULL" && [::rfd_cell_slack $end_inst max] >= $floor} {
          set best [list $end_inst $twin]
        }
      }
      # Hold with neither a cell of the path nor the capturing register left
      # to slow: the clock moves by one step. The capturing register's clock
      # driver goes to its faster twin, or else the launching register's to
      # its slower twin, where every register on that driver keeps the setup
      # floor and the hold floor on the side that the move takes from. On the
      # top of runs 22, a scan path between two crossbar registers, clocked
      # 100 ps apart at FF, held four RVT hold buffers between RVT registers
      # and missed by 0.2 ps.
      if {$best eq "" && $kind eq "hold"} {
        set best [::rfd_clock_step $end_inst $start_inst $floor]
      }
      if {$best eq "" && $kind eq "setup"} {
        set best [::rfd_clock_step_setup $end_inst $start_inst $::rfd_setup_step_floor]
      }
      if {$best ne ""} {
        dict set chosen [[lindex $best 0] getName] $best
      }
    }
    dict for {name item} $chosen {
      lassign $item inst twin
      $inst swapMaster $twin
    }
    set swapped [dict size $chosen]
    incr total $swapped
    puts [format "eco: %s round %d, %d paths under %.0f ps, %d cells swapped %s" $kind $round $count $margin $swapped $direction]
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

# Speed up the drivers of nets whose slew is near the limit
# On the frozen lane of runs 16 one net of 100 loads, driven by a BUFx24 that
# placement had put in, read 0.132 ns of slew on placement estimates and
# 0.339 ns routed, against 0.32: its routed load is what the cell drives,
# since the slew at its nearest and farthest loads differs by 6%. A faster
# twin of the driver has the same footprint, so no wire changes. The limit
# is the one the timing reports use (the Liberty default), read from the
# report; a driver is swapped where every path through it keeps hold_floor.
proc ::rfd_slew_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> limit slew slack]} {
      return $limit
    }
  }
  error "eco: no slew limit found in the report: $text"
}

proc ::rfd_slew_rounds {margin floor} {
  set limit [::rfd_slew_limit]
  set bound [expr {$limit * (1.0 - $margin / 100.0)}]
  puts [format "eco: slew limit %.1f, drivers of loads over %.1f are sped up" $limit $bound]
  set total 0
  set ::rfd_slew_stuck {}
  for {set round 1} {$round <= 3} {incr round} {
    set chosen [dict create]
    set over 0
    set stuck {}
    set stuck_nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $bound} {
        continue
      }
      incr over
      set inst [$driver getInst]
      set twin [::rfd_twin [$inst getMaster] faster]
      if {$twin eq "NULL" || [::rfd_cell_slack $inst min] < $floor} {
        lappend stuck [format "%s (%s, %.1f)" [$net getName] [[$inst getMaster] getName] $worst]
        lappend stuck_nets [$net getName]
        continue
      }
      dict set chosen [$inst getName] [list $inst $twin]
    }
    dict for {name item} $chosen {
      lassign $item inst twin
      $inst swapMaster $twin
      dict set ::rfd_vt_keep $name 1
    }
    set swapped [dict size $chosen]
    incr total $swapped
    puts [format "eco: slew round %d, %d nets over %.1f, %d drivers swapped faster" $round $over $bound $swapped]
    set ::rfd_slew_stuck $stuck_nets
    if {$swapped == 0} {
      foreach item [lrange $stuck 0 19] {
        puts "eco: slew left on $item"
      }
      break
    }
  }
  return $total
}

# Speed up the drivers of clock nets whose slew nears the clock limit
# Sign-off holds the clock slew to 60 ps at TT; the ECO loads the slow and
# the fast corner. On the lane of runs 31 a register hung on a trunk net of
# the tree, u_scatter/g_stream[7].u_packer/closed[0], read 60.9 ps at TT and
# 72.7 ps at SS, and the clock pins over 60 ps at TT read 1.13 to 1.24
# times that at SS; so a clock net whose slew passes 60 ps at SS gets the
# faster twin of its driver, which no later round slows again.
set ::rfd_clock_slew_bound 60.0
proc ::rfd_clock_slew_rounds {bound} {
  set total 0
  for {set round 1} {$round <= 2} {incr round} {
    set nets 0
    set over {}
    set chosen [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      incr nets
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $bound} {
        continue
      }
      set inst [$driver getInst]
      set twin [::rfd_twin [$inst getMaster] faster]
      if {$twin eq "NULL"} {
        lappend over [format "%s (%s, %.1f ps)" [$net getName] [[$inst getMaster] getName] $worst]
        continue
      }
      dict set chosen [$inst getName] [list $inst $twin]
    }
    if {$nets == 0} {
      error "eco: no clock net found for the clock slew round"
    }
    dict for {name item} $chosen {
      lassign $item inst twin
      $inst swapMaster $twin
      dict set ::rfd_vt_keep $name 1
    }
    set swapped [dict size $chosen]
    incr total $swapped
    puts [format "eco: clock slew round %d, %d clock nets, %d drivers swapped faster, %d over %.0f ps with no faster twin" \
      $round $nets $swapped [llength $over] $bound]
    if {$swapped == 0} {
      foreach item $over {
        puts "eco: clock slew left on $item"
      }
      break
    }
  }
  return $total
}

# Speed up drivers, then split the nets that stay over (ECO=wire)
# The split, and the move of far clock drivers, route their nets again. The checks below hold
# the swaps that follow it to the footprint and the wires.
set ::rfd_vt_keep [dict create]
set slew_swaps [::rfd_slew_rounds 5.0 $hold_floor]
incr slew_swaps [::rfd_clock_slew_rounds $::rfd_clock_slew_bound]
set ::rfd_split_nets $::rfd_slew_stuck
if {$::rfd_eco_wire} {
  source $::env(RFD_FLOW)/lib/eco_split.tcl
} elseif {[llength $::rfd_split_nets] > 0} {
  puts "eco: [llength $::rfd_split_nets] nets over the slew bound left as they are (ECO=vt keeps every wire)"
  set ::rfd_split_nets {}
}
if {[llength $::rfd_split_nets] > 0} {
  ::rfd_slew_rounds 5.0 $hold_floor
  if {[llength $::rfd_slew_stuck] > 0} {
    puts "eco: [llength $::rfd_slew_stuck] nets still over the slew bound after the split"
  }
}

# Record every cell's master and every net's wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    lappend wired $net
  }
}

set setup_swaps [::rfd_vt_rounds setup $setup_margin $hold_floor]
set hold_swaps [::rfd_vt_rounds hold $hold_margin $setup_floor]
# Hold paths still under the margin may slow a cell that keeps a smaller
# setup floor, which one threshold step does not use up. On the lane of
# runs 31 the rounds above stopped with 23 paths under 10 ps and
# ing_valid into u_ingest/tail_valid_q missed hold at FF by 1.6 ps in
# sign-off, while that endpoint kept 28.2 ps of setup at SS: every cell of
# the path had less than 60 ps.
incr hold_swaps [::rfd_vt_rounds hold $hold_margin $hold_step_floor]

# Check that every change is a swap within one footprint, with its wires
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: ECO=vt added the cell $name"
  }
  set old [$db findMaster [dict get $before $name]]
  set new [$inst getMaster]
  if {$old ne $new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco: ECO=vt changed the footprint of $name ([$old getName] to [$new getName])"
    }
    incr swaps
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: ECO=vt removed cells"
}
set lost 0
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost > 0} {
  error "eco: ECO=vt took the wires off $lost nets"
}
puts "eco: $swaps cells swapped by threshold voltage ($slew_swaps for slew, $setup_swaps for setup, $hold_swaps for hold), [llength $wired] nets keep their wires"

# Keep the SLVT share
source $::env(RFD_FLOW)/lib/vt_swap.tcl
::rfd_eco_report "after, with the routed parasitics"
