# Timing ECO by threshold voltage alone (ECO=vt), sourced by eco.tcl
#
# The routed parasitics are loaded into each corner. Cells on failing setup
# paths are swapped to faster ones, and cells on failing hold paths to slower
# ones, each a step at a time (RVT, LVT, SLVT from slow to fast). An LVT, RVT
# and SLVT cell of one name have the same footprint and pins, so every wire
# stands. The swaps are plain master swaps: the resizer's own swaps, made in
# an incremental global route, took the wires off the cells' nets. The stage
# stops if a cell changed its footprint, a cell was added or removed, or a
# net lost its wires.

set db [ord::get_db]
set block [ord::get_db_block]

# A cell is sped up only where every path through it keeps this much hold
# slack, and slowed down only where every path keeps this much setup slack.
set hold_floor 15.0
set setup_floor 60.0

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
# The endpoint's own cell is left out. All paths are read before any slack
# query or swap, which make the found paths stale.
proc ::rfd_read_paths {paths} {
  set result {}
  foreach path $paths {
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

# Swap one cell a path, in rounds, until no path is under its margin
proc ::rfd_vt_rounds {kind margin floor} {
  set total 0
  set direction [expr {$kind eq "setup" ? "faster" : "slower"}]
  set delay_kind [expr {$kind eq "setup" ? "max" : "min"}]
  set guard_kind [expr {$kind eq "setup" ? "min" : "max"}]
  for {set round 1} {$round <= 12} {incr round} {
    set paths [find_timing_paths -path_delay $delay_kind -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} {
      break
    }
    set count [llength $paths]
    set chosen [dict create]
    foreach cells [::rfd_read_paths $paths] {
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

set setup_swaps [::rfd_vt_rounds setup $setup_margin $hold_floor]
set hold_swaps [::rfd_vt_rounds hold $hold_margin $setup_floor]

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
puts "eco: $swaps cells swapped by threshold voltage ($setup_swaps for setup, $hold_swaps for hold), [llength $wired] nets keep their wires"

# Keep the SLVT share
source $::env(RFD_FLOW)/lib/vt_swap.tcl
::rfd_eco_report "after, with the routed parasitics"
