# Split wire-bound nets of many loads ahead of detailed routing

# Why
# On the lane routed in runs 20, the global-route estimate read the slew of
# nets of 40 loads and more at up to 200 ps at FF, and the routed, extracted
# layout read them up to 2.01 times higher: u_scatter/g_stream[1].u_packer/
# net7175 (80 loads in 23.2 x 8.1 um) went from 165.2 ps to 332.5 ps against
# the limit of 320, and net7141 (81 loads) from 146.3 to 257.8 ps. Of the
# 358 such nets, only these two gained more than 1.72 times. The slew grows
# on the wire, not at the driver, so a faster driver does not mend it
# (runs 17), while a split after routing costs a detailed route of the whole
# lane (runs 17 and 18).
#
# What
# Each signal net of at least rfd_grt_split_min_loads loads whose estimated
# slew at any load passes rfd_grt_split_ratio of the slew limit is parted by
# place into groups of at most rfd_grt_split_loads, each behind a buffer at
# the group's centre, so that each wire tree is a fraction of the old one.
# At 150 ps, 2.01 times the estimate stays under 0.32 ns. The buffers are
# legalized with the placement and routed globally in an incremental
# session; the repair round of the hook then meets setup and slew again.
set ::rfd_grt_split_min_loads 40
set ::rfd_grt_split_ratio 0.47
set ::rfd_grt_split_loads 24
set ::rfd_grt_split_cell BUFx6f_ASAP7_75t_L

proc ::rfd_grt_split_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(-?[0-9.eE+-]+)} $line -> limit slew slack]} {
      return $limit
    }
  }
  error "grt_split: no slew limit found in the report: $text"
}

proc ::rfd_grt_split {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [lindex [get_lib_cells */$::rfd_grt_split_cell] 0]
  if {$master eq ""} {
    error "grt_split: no cell $::rfd_grt_split_cell"
  }
  estimate_parasitics -global_routing
  set limit [::rfd_grt_split_limit]
  set bound [expr {$limit * $::rfd_grt_split_ratio}]

  # Find the nets, with their loads and places
  set chosen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[regexp {^(ICG|TAPCELL)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set worst 0.0
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clocked 1
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && $pin ne ""} {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
    if {$clocked || [llength $loads] < $::rfd_grt_split_min_loads || $worst <= $bound} {
      continue
    }
    lappend chosen [list $net $loads $worst]
  }
  puts [format "grt_split: slew limit %.1f, %d nets of %d loads or more over %.1f" \
    $limit [llength $chosen] $::rfd_grt_split_min_loads $bound]
  if {[llength $chosen] == 0} {
    return 0
  }

  # Put a buffer at the centre of each group
  global_route -start_incremental
  set count 0
  foreach item $chosen {
    lassign $item net loads worst
    set groups [expr {int(ceil(double([llength $loads]) / $::rfd_grt_split_loads))}]
    # Cut along the net's longer side, in equal groups
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
      set group [lrange $loads $start [expr {$start + $size - 1}]]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      incr count
      set x [expr {$sum_x / [llength $group] / $dbu}]
      set y [expr {$sum_y / [llength $group] / $dbu}]
      insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
        -buffer_name rfd_grt_split_$count -net_name rfd_grt_split_net_$count
    }
    puts [format "grt_split: %s (%.1f ps, %.1f x %.1f um) split into %d groups of up to %d loads" \
      [$net getName] $worst [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $groups $size]
  }
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_split.rpt
  estimate_parasitics -global_routing
  puts "grt_split: $count buffers put in"
  return $count
}
