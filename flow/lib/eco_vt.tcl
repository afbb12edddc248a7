# Timing ECO by threshold voltage alone (ECO=vt), sourced by eco.tcl
#
# The routed parasitics are loaded into each corner. Setup is repaired by the
# resizer with swaps to faster cells only. Hold is repaired by swapping cells
# on the failing paths to slower ones, where the setup slack through the cell
# allows it. Every cell keeps its footprint, so no wire changes; a swap to a
# cell of another footprint stops the stage.

set db [ord::get_db]
set block [ord::get_db_block]

# Record every cell's master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Setup: swaps to faster cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap -verbose

# Hold: swaps to slower cells on the failing paths
# The launching register counts as a cell of the path. A cell is slowed one
# step (SLVT to LVT, LVT to RVT) only where every path through it keeps this
# much setup slack at the slow corner.
set hold_setup_floor 60.0
proc ::rfd_slower_twin {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin] || [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R twin]} {
    return [[ord::get_db] findMaster $twin]
  }
  return NULL
}
proc ::rfd_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set hold_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $paths] == 0} {
    break
  }
  # Read every path's cells first: a slack query or a swap makes the found
  # paths stale
  set path_cells {}
  foreach path $paths {
    set insts {}
    # The endpoint's own cell is left out: a slower register there would
    # change its hold requirement, not the path's delay.
    foreach point [lrange [get_property $path points] 0 end-1] {
      set cells [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cells] == 0} {
        continue
      }
      set inst [sta::sta_to_db_inst $cells]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
    lappend path_cells $insts
  }
  set chosen [dict create]
  foreach insts $path_cells {
    # Take the cell on the data path with the most setup slack
    set best ""
    set best_slack $hold_setup_floor
    foreach inst $insts {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
      }
      set twin [::rfd_slower_twin [$inst getMaster]]
      if {$twin eq "NULL"} {
        continue
      }
      set slack [::rfd_setup_slack $inst]
      if {$slack >= $best_slack} {
        set best [list $inst $twin]
        set best_slack $slack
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
  incr hold_swaps $swapped
  puts [format "eco: hold round %d, %d paths under %.0f ps, %d cells slowed" $round [llength $paths] $hold_margin $swapped]
  if {$swapped == 0} {
    break
  }
}

# Check that every change is a swap within one footprint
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
puts "eco: $swaps cells swapped by threshold voltage, $hold_swaps of them for hold, no wire changed"

# Keep the SLVT share
source $::env(RFD_FLOW)/lib/vt_swap.tcl

global_route -end_incremental
::rfd_eco_report "after, with the routed parasitics"
