# Timing ECO on the routed database

# Margins kept at sign-off
# Flat timing reads hold inside a lane a few picoseconds worse than the lane
# alone, so hold keeps 10 ps. Slew is repaired 10% under the limit, because
# the new wires of a repaired net are estimated, not extracted.
set setup_margin 5
set hold_margin 10
set slew_margin 10

# Choose the kind of ECO (ECO on make's command line)
# ECO=1 repairs slew, setup and hold with new and resized cells, and routes
# the changed nets again. ECO=vt only swaps cells between threshold voltages:
# an LVT, RVT and SLVT cell of one name have the same footprint and pins, so
# every wire stands. ECO=wire does the same, but first splits each net whose
# wire breaks the slew limit with the fastest driver, moves each clock
# driver that the tree left far from its registers, and routes those nets
# again. The router still visits the whole block in its first pass, and on
# the top it left 396 violations after it, most of them M1 and M2 spacing at
# pins of untouched cells (runs 18).
# ECO=0 takes the routed database to the filler cells unchanged.
set eco_mode 1
if {[info exists ::env(RFD_ECO)]} {
  set eco_mode $::env(RFD_ECO)
}
if {$eco_mode eq "0"} {
  puts "eco: left out (ECO=0), the routed database goes on unchanged"
  return
}
if {$eco_mode ni {1 vt wire}} {
  error "eco: ECO=$eco_mode is not 0, 1, vt or wire"
}

set block [ord::get_db_block]
set_dont_use $::env(RFD_DONT_USE)

# Route globally again, keeping the routed wires
# The routed database holds no global routes, and the resizer stops
# (RSZ-0074) where it cannot follow a net's route. The nets that the repair
# changes lose their wires and are estimated from these routes.
# ECO=vt skips this: a swap made by the resizer in an incremental session
# takes the wires off the cell's nets (459 nets lost theirs on the lane of
# c0bc032), while a plain master swap keeps them.
if {$eco_mode eq "1"} {
  global_route
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# Read the routed parasitics
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_2_route.spef
if {![file exists $spef]} {
  error "eco: $spef is missing; run the extraction first"
}
# Read the parasitics into each corner
# Read once, the SPEF reaches only the first corner, which left fast-corner
# hold a few picoseconds off sign-off's.
if {[info exists ::env(CORNERS)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}

# Budget the ports against the routed tree
# The port budgets count from the register whose clock arrival lies nearest
# the mean (at_mean_arrival). The constraints written by the earlier stages
# keep the register chosen after the tree was built, on placement estimates;
# on the routed top of c0bc032 its arrival lay 14 ps under the one that
# sign-off chooses on the extracted layout, and the ECO read -16.6 ps of hold
# where sign-off read -5.5 ps (runs 15). The constraints are read again here,
# on the routed parasitics, as sign-off reads them.
set ::clock_tree_built 1
source $::env(RFD_SDC)
set_propagated_clock [all_clocks]

proc ::rfd_eco_report {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $label $setup $hold]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Route the nets of new or changed cells again
proc ::rfd_eco_route {changed} {
  set block [ord::get_db_block]
  # Take the wires off every net whose pins changed
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # Clock nets are taken too, since a moved clock driver leaves its wires
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set rerouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: [dict size $nets] nets on new or resized cells, $rerouted of them still had wires"
  global_connect
  global_route -end_incremental

  # Route the changed nets
  set arguments {}
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  # Route again on a pin without access point (DRT-1231)
  # The router can stop on a net that the ECO did not touch, next to a moved
  # cell. Those nets lose their wires too, and the route runs again.
  set attempt 1
  while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1 {*}$arguments} message]} {
    if {$attempt >= 3 || ![string match "*DRT-1231*" $message]} {
      error "eco: detailed routing failed: $message"
    }
    # The caught message holds only the code: the pin is named in the log
    set text $message
    foreach log [glob -nocomplain $::env(LOG_DIR)/*.tmp.log] {
      set stream [open $log]
      foreach line [split [read $stream] "\n"] {
        if {[string match "*DRT-1231*" $line]} {
          append text " " $line
        }
      }
      close $stream
    }
    set blocked 0
    foreach token [regexp -all -inline {[^\s,:'"()]+/[^\s,:'"()]+} $text] {
      set iterm [$block findITerm $token]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr blocked
      }
    }
    if {$blocked == 0} {
      error "eco: detailed routing failed and no net was found to free: $message"
    }
    puts "eco: attempt $attempt stopped on a pin without access, $blocked more nets lose their wires"
    incr attempt
  }
}

::rfd_eco_report "before"

if {$eco_mode in {vt wire}} {
  set ::rfd_eco_wire [expr {$eco_mode eq "wire"}]
  source $::env(RFD_FLOW)/lib/eco_vt.tcl
  return
}

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, capacitance and fanout, then setup and hold
# Pin swaps and buffer removal change a routed cell without a new master, so
# they are left out.
repair_design -slew_margin $slew_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Legalize the new and resized cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

::rfd_eco_route $changed
::rfd_eco_report "after, with estimated wires on the repaired nets"
