# Floorplan and scan check

# Limits
# Utilization is judged at global or detailed placement, before the tree,
# repair and routing add their cells. The cell area is grown by the 16% that
# the lane of the frozen RTL gained from placement to routing (9,263 to
# 10,705 um2), which sized the frozen outline, and the projection must lie
# within 3 points of 53%.
set utilization_target 0.53
set utilization_growth 1.16
set utilization_low 0.50
set utilization_high 0.56
set minimum_halo 1.0
set chains_per_block 8
set longest_chain 1000
set failures 0

# Outlines frozen with the RTL, in um
set frozen_lane {316.71 102.33}
set frozen_top {371.71 669.98}

# Read the open items
# A row is a key, two spaces and the reason. Only this check's keys for the
# level being checked are taken, and every one must still cover a failure.
set pending {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(check_floorplan_[A-Za-z0-9_]+)\s+(.*?)\s*$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}
set judged {}
set covered {}

proc result {ok key message} {
  global failures pending judged covered
  dict set judged $key 1
  if {$ok} {
    puts "check: PASS $key: $message"
  } elseif {[dict exists $pending $key]} {
    puts "check: PENDING $key: $message ([dict get $pending $key])"
    dict set covered $key 1
  } else {
    puts "check: FAIL $key: $message"
    incr failures
  }
}

# Read the flow's settings from a config.mk
proc read_settings {path} {
  set settings {}
  set file [open $path]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
  return $settings
}

proc setting {settings name} {
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return ""
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Check the routing layers in the settings
proc check_layers {level settings top_layer} {
  set low [setting $settings MIN_ROUTING_LAYER]
  set high [setting $settings MAX_ROUTING_LAYER]
  result [expr {$high eq $top_layer}] check_floorplan_${level}_layers "signal routing up to $high, the specification allows up to $top_layer"
  result [expr {$low in {M1 M2}}] check_floorplan_${level}_layers_lowest "signal routing from $low"
}

# Follow a chain net through buffers to the next scan input or the scan output
# Returns {flop QN-net} for the next flop, {port {}} at the chain's output, or {{} {}}.
proc chain_step {net output {depth 0}} {
  if {[$output getNet] eq $net} {
    return [list port {}]
  }
  if {$depth > 8} {
    return [list {} {}]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [[$inst findITerm QN] getNet]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set found [chain_step [[$inst getFirstOutput] getNet] $output [expr {$depth + 1}]]
      if {[lindex $found 0] ne ""} {
        return $found
      }
    }
  }
  return [list {} {}]
}

# Trace the block's own chains from scan_in[first] on
proc check_chains {level first flops} {
  global chains_per_block longest_chain
  set block [ord::get_db_block]
  set seen 0
  set traced 0
  for {set chain $first} {$chain < $first + $chains_per_block} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      result 0 check_floorplan_${level}_stitch "chain $chain: no scan_in\[$chain\] or scan_out\[$chain\] port"
      continue
    }
    set net [$input getNet]
    set length 0
    set ended 0
    set visited {}
    while {$net ne "NULL" && $length <= 4 * $longest_chain} {
      lassign [chain_step $net $output] found next
      if {$found eq "port"} {
        set ended 1
        break
      }
      if {$found ne "flop" || [dict exists $visited $next]} {
        break
      }
      incr length
      dict set visited $next 1
      set net $next
    }
    set seen [expr {$seen + $length}]
    if {$ended} {
      incr traced
      result [expr {$length > 0 && $length <= $longest_chain}] check_floorplan_${level}_chains "chain $chain: $length flops from scan_in to scan_out, at most $longest_chain"
    } else {
      result 0 check_floorplan_${level}_stitch "chain $chain: not stitched, scan_in\[$chain\] reaches $length flops and no scan_out"
    }
  }
  result [expr {$traced == $chains_per_block && $seen == $flops}] check_floorplan_${level}_stitch \
    "$traced of $chains_per_block chains stitched, $seen of $flops scan flops on them"
}

# Hold a placed lane to its floorplan and scan targets
proc check_lane {odb settings} {
  global utilization_target utilization_growth utilization_low utilization_high minimum_halo chains_per_block longest_chain
  puts "check: reading $odb"
  read_db $odb
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  check_layers lane $settings M6

  # Check the frozen outline
  global frozen_lane
  lassign $frozen_lane frozen_width frozen_height
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  result [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] check_floorplan_lane_frozen_outline \
    [format "%.3f x %.3f um, frozen at %.2f x %.2f um" $width $height $frozen_width $frozen_height]

  # Sum the areas
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDF* $name]} {
      incr flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend plain [$inst getName]
    }
  }
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set projected [expr {($utilization_growth * $cell_area + $macro_area) / $core_area}]
  result [expr {$projected >= $utilization_low && $projected <= $utilization_high}] check_floorplan_lane_utilization \
    [format "%.1f%% placed, %.1f%% projected after routing (cells %.0f um2 x %.2f, macros %.0f um2, core %.0f um2), target %.0f%%, band %.0f%% to %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $projected}] $cell_area $utilization_growth $macro_area $core_area \
      [expr {100 * $utilization_target}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]

  # Check the macro row
  result [expr {[llength $macros] == 9}] check_floorplan_lane_macros "[llength $macros] macros, 9 expected"
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$master eq "fakeram7_256x32"} {
      set want R0
    } elseif {[regexp {u_sram_lo} $name]} {
      set want MY
    } else {
      set want R0
    }
    result [expr {$orient eq $want}] check_floorplan_lane_orientation "$name: $orient, $want designed (pins face the pin channel)"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set north [expr {[$core yMax] - [$box yMax]}]
    result [expr {$inside && [microns $north] < 0.3}] check_floorplan_lane_row \
      [format "$name: inside the core: %s, %.3f um below its north edge" [expr {$inside ? "yes" : "no"}] [microns $north]]
  }

  # Check the keep-outs
  set halo_x [setting $settings MACRO_ROWS_HALO_X]
  set halo_y [setting $settings MACRO_ROWS_HALO_Y]
  result [expr {$halo_x ne "" && $halo_y ne "" && $halo_x >= $minimum_halo && $halo_y >= $minimum_halo}] check_floorplan_lane_keepout_settings \
    "macro keep-out $halo_x x $halo_y um, at least $minimum_halo um"
  if {$halo_x eq "" || $halo_y eq ""} {
    set halo_x 0
    set halo_y 0
  }
  set dbu [$block getDbUnitsPerMicron]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] check_floorplan_lane_keepout_rows "$intruders rows inside a macro keep-out"

  # Check the pin sides
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^ing_(valid|ready|data|bytes|last)} $name]} {
      set side west
    } else {
      set side east
    }
    set placed 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set placed 1
        if {$side eq "west" && [$box xMin] != [$die xMin]} {
          lappend wrong $name
        }
        if {$side eq "east" && [$box xMax] != [$die xMax]} {
          lappend wrong $name
        }
      }
    }
    if {!$placed} {
      lappend wrong $name
    }
    incr counted
  }
  result [expr {[llength $wrong] == 0}] check_floorplan_lane_pins \
    "[expr {$counted - [llength $wrong]}] of $counted pins on their edge (ingest link west, the rest east); wrong: [lrange $wrong 0 9]"

  # Check the supply pins
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  result [expr {$supply_layers eq "M6"}] check_floorplan_lane_supply "supply pins on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}], M6 designed"

  # Check the scan flops
  result [expr {$flops > 0 && [llength $plain] == 0}] check_floorplan_lane_scan_flops \
    "$flops scan flops, [llength $plain] flops without scan: [lrange $plain 0 4]"

  check_chains lane 0 $flops
  result [expr {[setting $settings SCAN_CHAINS] == $chains_per_block}] check_floorplan_lane_scan_settings \
    "SCAN_CHAINS is [setting $settings SCAN_CHAINS], $chains_per_block required"
}

# Hold the placed top to its lane placement, pins, scan and layers
proc check_top {odb settings} {
  puts "check: reading $odb"
  read_db $odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  check_layers top $settings M7

  # Check the lanes
  set lanes 0
  set flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "rfd_lane"} {
      incr lanes
      set orient [$inst getOrient]
      result [expr {$orient in {R0 MX}}] check_floorplan_top_orientation "[$inst getName]: $orient, R0 or MX allowed"
    } elseif {[string match SDF* $name]} {
      incr flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend plain [$inst getName]
    }
  }
  result [expr {$lanes >= 6 && $lanes <= 8}] check_floorplan_top_lanes "$lanes lanes placed, 6 to 8 allowed"

  # Check the outline
  # The west and east edges are the long ones, about 1.8 times the others.
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr {$height / $width}]
  result [expr {$ratio >= 1.75 && $ratio <= 1.85}] check_floorplan_top_outline \
    [format "%.3f x %.3f um, 1 : %.3f, about 1 : 1.8 with west and east long" $width $height $ratio]
  global frozen_top
  lassign $frozen_top frozen_width frozen_height
  result [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] check_floorplan_top_frozen_outline \
    [format "%.3f x %.3f um, frozen at %.2f x %.2f um" $width $height $frozen_width $frozen_height]

  # Check the channels between lanes
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rfd_lane"} {
      set box [$inst getBBox]
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set widest 0.0
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set gap [microns [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]]
    set widest [expr {max($widest, $gap)}]
  }
  result [expr {[llength $spans] > 1 && $widest <= 12.0}] check_floorplan_top_channels \
    [format "widest channel between lanes %.2f um, at most 12 um" $widest]

  # Check the scan port count
  set ports 0
  while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
    incr ports
  }
  result [expr {$ports == 8 * $lanes + 8}] check_floorplan_top_scan_ports \
    "$ports scan_in ports, 8 x $lanes lanes + 8 required"

  # Check the pin sides
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match ing* $name]} {
      set side west
    } elseif {[string match drn* $name] || $name eq "core_clk"} {
      set side east
    } else {
      set side south
    }
    set placed 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set placed 1
        if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax]) || ($side eq "south" && [$box yMin] != [$die yMin])} {
          lappend wrong $name
        }
      }
    }
    if {!$placed} {
      lappend wrong $name
    }
    incr counted
  }
  result [expr {[llength $wrong] == 0}] check_floorplan_top_pins \
    "[expr {$counted - [llength $wrong]}] of $counted pins on their edge (ingest west, drain and core_clk east, the rest south); wrong: [lrange $wrong 0 9]"

  # Check the scan flops and chains
  result [expr {$flops > 0 && [llength $plain] == 0}] check_floorplan_top_scan_flops \
    "$flops scan flops, [llength $plain] flops without scan: [lrange $plain 0 4]"
  check_chains top [expr {8 * $lanes}] $flops
  set joined 0
  for {set bit 0} {$bit < 8 * $lanes} {incr bit} {
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set found 0
    for {set depth 0} {$depth < 16 && $net ne "NULL" && !$found} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {$master eq "rfd_lane"} {
          set found 1
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set next [[$driver findITerm A] getNet]
        }
      }
      set net $next
    }
    incr joined $found
  }
  result [expr {$joined == 8 * $lanes}] check_floorplan_top_scan_lanes "$joined of [expr {8 * $lanes}] lane chains reach their scan_out"
  result [expr {[setting $settings SCAN_CHAINS] == $chains_per_block}] check_floorplan_top_scan_settings \
    "SCAN_CHAINS is [setting $settings SCAN_CHAINS], $chains_per_block required"
}

# Run the level that was named
foreach name {CHECK_LEVEL CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)]} {
    puts "check: FAIL $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set odb $::env(CHECK_ODB)
set config $::env(CHECK_CONFIG)
puts "check: $level, database $odb, settings $config"
if {$level ni {lane top}} {
  result 0 check_floorplan_level "unknown level $level"
} elseif {![file exists $config]} {
  result 0 check_floorplan_${level}_settings "no settings file $config"
} elseif {$odb eq "none"} {
  puts "check: $level settings alone, no database"
  set settings [read_settings $config]
  check_layers $level $settings [expr {$level eq "lane" ? "M6" : "M7"}]
  result [expr {[setting $settings SCAN_CHAINS] == $chains_per_block}] check_floorplan_${level}_scan_settings \
    "SCAN_CHAINS is [setting $settings SCAN_CHAINS], $chains_per_block required"
} elseif {![file exists $odb]} {
  result 0 check_floorplan_${level}_database "no placed database $odb"
  check_layers $level [read_settings $config] [expr {$level eq "lane" ? "M6" : "M7"}]
} else {
  check_$level $odb [read_settings $config]
}

# Fail on open items that cover nothing
# Without a database only the settings are judged, so rows for other items
# are left for the placed check.
dict for {key reason} $pending {
  if {![string match "check_floorplan_${level}_*" $key] || [dict exists $covered $key]} {
    continue
  }
  if {$odb eq "none" && ![dict exists $judged $key]} {
    puts "check: NOTE $key: not judged on the settings alone"
  } else {
    puts "check: FAIL $key: listed in $pending_file, but nothing under it fails"
    incr failures
  }
}

if {$failures} {
  puts "check: $level: $failures failed"
  exit 1
}
puts "check: $level: all passed[expr {[dict size $covered] ? ", [dict size $covered] pending" : ""}]"
