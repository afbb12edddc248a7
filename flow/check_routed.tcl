# Routed level check

# Limits
# The lane's outline is sized for 53% utilization on the routed lane, and a
# routed figure more than a point and a half away asks for the outline to be
# derived again. SLVT is counted over standard cells, fill, decap and taps
# aside. The limits can be overridden from the environment, so that the check
# is seen to fail.
set utilization_target [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 0.53}]
set utilization_band 0.015
set slvt_limit [expr {[info exists ::env(CHECK_SLVT_MAX)] ? $::env(CHECK_SLVT_MAX) : 0.28}]
set channel_limit [expr {[info exists ::env(CHECK_CHANNEL_MAX)] ? $::env(CHECK_CHANNEL_MAX) : 12.0}]
set level $::env(CHECK_LEVEL)
set failures 0

# Read the open items
set pending {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(check_routed_[A-Za-z0-9_]+)\s+(.*?)\s*$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

proc result {ok key message} {
  global failures pending
  if {$ok} {
    puts "check: PASS $key: $message"
  } elseif {[dict exists $pending $key]} {
    puts "check: PENDING $key: $message ([dict get $pending $key])"
  } else {
    puts "check: FAIL $key: $message"
    incr failures
  }
}

if {![file exists $::env(CHECK_ODB)]} {
  puts "check: FAIL check_routed_${level}_database: $::env(CHECK_ODB) not found"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Sum cell and macro areas, count threshold voltages
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "rfd_lane"} {
      lappend lanes $inst
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "check: FAIL check_routed_${level}_cells: no standard cells in $::env(CHECK_ODB)"
  exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set share [expr {double($slvt) / $cells}]
puts [format "check: %s: %d cells, %.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core" \
  $level $cells $cell_area $macro_area $core_area]

# Judge utilization on the lane
if {$level eq "lane"} {
  set low [expr {$utilization_target - $utilization_band}]
  set high [expr {$utilization_target + $utilization_band}]
  result [expr {$utilization >= $low && $utilization <= $high}] check_routed_lane_utilization \
    [format "utilization %.1f%%, target %.1f%% within %.1f points" [expr {100 * $utilization}] \
      [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]]
} else {
  puts [format "check: %s: utilization %.1f%%" $level [expr {100 * $utilization}]]
}

# Judge the SLVT share
result [expr {$share <= $slvt_limit}] check_routed_${level}_slvt \
  [format "SLVT %d of %d cells, %.1f%%, limit %.1f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

# Judge the plain channels between lanes
# Lanes stand in one column, so each channel is the gap between a lane's
# north edge and the south edge of the next lane up.
if {$level eq "top"} {
  if {[llength $lanes] < 2} {
    result 0 check_routed_top_channels "[llength $lanes] lanes found, at least 2 expected"
  } else {
    set edges {}
    foreach inst $lanes {
      set box [$inst getBBox]
      lappend edges [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getName]]
    }
    set edges [lsort -real -index 0 $edges]
    set widest 0.0
    for {set index 1} {$index < [llength $edges]} {incr index} {
      set gap [expr {[lindex $edges $index 0] - [lindex $edges [expr {$index - 1}] 1]}]
      puts [format "check: top: channel %.2f um below %s" $gap [lindex $edges $index 2]]
      set widest [expr {max($widest, $gap)}]
    }
    result [expr {$widest <= $channel_limit}] check_routed_top_channels \
      [format "widest plain channel %.2f um, limit %.1f um" $widest $channel_limit]
  }
}

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: passed"
