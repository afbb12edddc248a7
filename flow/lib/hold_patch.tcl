# Mend the last hold misses at their capture pins, after global routing

# Why
# At global route the setup repair removes hold buffers that the tree stage
# had put on the lane's ingest inputs, and the hold repair that follows puts
# back only a few, since it buffers at the input's driver, ahead of loads
# whose setup slack is small (runs 16: 38 endpoints, worst -29.5 ps at FF,
# RSZ-0064). Each of those endpoints had three or more times its hold miss
# in setup slack at SS, so a delay cell right ahead of its own capture pin
# mends it. Each cell is kept only if the endpoint's setup slack stays at or
# above the floor, read after the cell is in.
#
# What it left (runs 16): on the frozen lane three rounds took hold from
# -29.5 to -1.0 ps and setup from -6.8 to -28.7 ps, 111 cells in and 5 hold
# buffers off. The setup miss is on ingest inputs whose eleven hold buffers
# are all needed: the ingest registers are clocked later than the budget's
# reference register (36 ps at FF, 25 ps at SS, before derating), so their
# window is nearly closed. That cause lies in the clock tree, not here.
#
# The hook is sourced inside a procedure, so what it shares is global.
set ::rfd_hold_margin 8.0
set ::rfd_setup_floor 5.0
set ::rfd_hold_cell BUFx2_ASAP7_75t_R
set ::rfd_hold_passes 8

# A wider margin on the paths from the input ports
# Routed, paths from the lane's inputs lose more hold than paths between its
# registers against their global route, since an input's budget counts from
# one reference register while each capture register's clock moves on its
# own: on the lane of runs 28 ing_data[113] into u_ingest/tail_data_q[113]
# lost 25.4 ps or more, and on the lane of runs 30 the scan inputs, kept to
# 10 ps here, missed hold at FF by 0.8 ps after the routed ECO, which adds no
# cell. Where RFD_INPUT_HOLD_MARGIN is set (the lane's flow settings), the
# endpoints of paths from every input port but the clock keep that margin at
# global route instead. Each cell is still kept only where its endpoint
# keeps the setup floor, so an input whose setup window is narrow keeps what
# the floor allows.
set ::rfd_input_hold_margin 0.0
set ::rfd_input_ports {}
if {[info exists ::env(RFD_INPUT_HOLD_MARGIN)] && $::env(RFD_INPUT_HOLD_MARGIN) ne ""} {
  set ::rfd_input_hold_margin $::env(RFD_INPUT_HOLD_MARGIN)
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ::rfd_input_ports $port
    }
  }
  if {[llength $::rfd_input_ports] == 0} {
    error "hold_patch: no input port but the clock"
  }
  puts "hold_patch: [llength $::rfd_input_ports] input ports keep $::rfd_input_hold_margin ps of hold"
}

proc ::rfd_hold_misses {} {
  set misses {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $::rfd_hold_margin] {
    set name [get_full_name [get_property $path endpoint]]
    dict set seen $name 1
    lappend misses [list $name [get_property $path slack]]
  }
  if {$::rfd_input_hold_margin > $::rfd_hold_margin} {
    foreach path [find_timing_paths -from $::rfd_input_ports -path_delay min -group_path_count 20000 \
                    -endpoint_path_count 1 -slack_max $::rfd_input_hold_margin] {
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend misses [list $name [get_property $path slack]]
      }
    }
  }
  return $misses
}

proc ::rfd_hold_patch {} {
  set block [ord::get_db_block]
  # One view of the cell serves: each corner has its own library
  set master [lindex [get_lib_cells */$::rfd_hold_cell] 0]
  if {$master eq ""} {
    error "hold_patch: no cell $::rfd_hold_cell"
  }
  set inserted 0
  set undone 0
  set skipped {}
  set count 0
  for {set pass 1} {$pass <= $::rfd_hold_passes} {incr pass} {
    set misses [::rfd_hold_misses]
    set tried 0
    set kept 0
    foreach miss $misses {
      lassign $miss name slack
      if {[dict exists $skipped $name]} {
        continue
      }
      # Only a cell's input pin can take a delay cell ahead of it
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        dict set skipped $name "a port"
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF"} {
        set setup 1e9
      }
      if {$setup < $::rfd_setup_floor} {
        dict set skipped $name [format "setup slack %.1f ps before any cell" $setup]
        continue
      }
      # Put the cell at the capture pin
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        dict set skipped $name "no instance pin"
        continue
      }
      set inst [$iterm getInst]
      set dbu [$block getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      incr count
      set cell rfd_hold_$count
      insert_buffer -buffer_cell $master -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $cell -net_name rfd_hold_net_$count
      incr tried
      # The new cell takes the load's hierarchy in its name: find it as the
      # driver of the load's new net. remove_buffers with an empty list would
      # strip every buffer, the clock tree's too, so an unfound cell stops.
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} {
        error "hold_patch: no driver on the net of $name after insert_buffer"
      }
      set new_inst [$driver getInst]
      if {[[$new_inst getMaster] getName] ne $::rfd_hold_cell} {
        error "hold_patch: $name is driven by [$new_inst getName], not a new $::rfd_hold_cell"
      }
      set new_cell [sta::find_instance [$new_inst getName]]
      if {$new_cell eq "NULL" || $new_cell eq ""} {
        error "hold_patch: [$new_inst getName] not found in the timing graph"
      }
      set after [get_property [get_pins $name] slack_max]
      if {$after ne "" && $after ne "INF" && $after < $::rfd_setup_floor} {
        remove_buffers [list $new_cell]
        incr undone
        dict set skipped $name [format "setup slack %.1f ps with one more cell (hold %.1f ps)" $after $slack]
        continue
      }
      incr kept
    }
    incr inserted $kept
    puts [format "hold_patch: pass %d, %d endpoints under %.1f ps (%.1f ps from the inputs), %d cells kept, %d taken out" \
      $pass [llength $misses] $::rfd_hold_margin $::rfd_input_hold_margin $kept [expr {$tried - $kept}]]
    if {$kept == 0} {
      break
    }
  }
  set left [::rfd_hold_misses]
  puts [format "hold_patch: %d cells in all, %d taken out again, %d endpoints still under %.1f ps (%.1f ps from the inputs)" \
    $inserted $undone [llength $left] $::rfd_hold_margin $::rfd_input_hold_margin]
  foreach miss [lrange $left 0 19] {
    lassign $miss name slack
    set why ""
    if {[dict exists $skipped $name]} {
      set why " ([dict get $skipped $name])"
    }
    puts [format "hold_patch: left %s %.1f ps%s" $name $slack $why]
  }
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  return $inserted
}

# Take a hold buffer off a setup miss that has hold slack to spare
# Repair at the tree stage, on placement estimates, put up to eleven hold
# buffers on some ingest inputs, and with global routes some of those miss
# setup while their hold slack is large (runs 16). The last hold buffer with a
# single load on the worst path comes off where the endpoint keeps at least
# rfd_unbuffer_hold of hold slack, more than one buffer's delay at FF.
set ::rfd_unbuffer_hold 25.0

proc ::rfd_unbuffer_setup {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max 0] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set removed 0
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold < $::rfd_unbuffer_hold} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    set cells {}
    foreach point [get_property $path points] {
      set ppin [get_property $point pin]
      if {[get_property $ppin direction] ne "output"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $ppin]
      if {$inst eq ""} {
        continue
      }
      lappend cells [get_full_name $inst]
    }
    set victim ""
    foreach cname [lreverse $cells] {
      set leaf [lindex [split $cname /] end]
      if {![string match hold* $leaf] && ![string match rfd_hold_* $leaf]} {
        continue
      }
      set dbinst [[ord::get_db_block] findInst $cname]
      if {$dbinst eq "NULL"} {
        continue
      }
      set out [$dbinst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$out getNet] getITerms]] == 2 && [llength [[$out getNet] getBTerms]] == 0} {
        set victim $cname
        break
      }
    }
    if {$victim eq ""} {
      continue
    }
    set cell [sta::find_instance $victim]
    if {$cell eq "NULL" || $cell eq ""} {
      error "hold_patch: $victim not found in the timing graph"
    }
    remove_buffers [list $cell]
    incr removed
    puts [format "hold_patch: took %s off %s (setup %.1f ps, hold %.1f ps before)" \
      $victim $name [get_property $path slack] $hold]
  }
  return $removed
}

# Rounds
# Each round routes the changed nets again and reads the new global routes:
# on the lane a moved input buffer's net lost a 21 fF detour that had given
# its path 45 ps of hold delay at FF (runs 16), so the figures are read again
# before the next round. insert_buffer legalises each new cell with the
# detailed placer, which crashes (pointOffMacro) until it has run once in the
# session; on a legal placement that run moves nothing.
detailed_placement
set ::rfd_hold_cells 0
set ::rfd_unbuffered 0
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set taken [::rfd_unbuffer_setup]
  set added [::rfd_hold_patch]
  incr ::rfd_unbuffered $taken
  incr ::rfd_hold_cells $added
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_patch.rpt
  estimate_parasitics -global_routing
  puts [format "hold_patch: round %d, %d hold buffers taken off, %d delay cells put in" $round $taken $added]
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  if {$taken == 0 && $added == 0} {
    break
  }
}
puts [format "hold_patch: %d hold buffers taken off and %d delay cells put in over all rounds" \
  $::rfd_unbuffered $::rfd_hold_cells]
