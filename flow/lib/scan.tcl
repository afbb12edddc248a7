# Scan insertion by odb

# Replace an instance by one of another master under the same name
# swapMaster needs equal pin lists, which a flop and its scan twin don't have.
proc scan_replace_instance {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $twin setOrient $orient
    $twin setOrigin {*}$origin
    $twin setPlacementStatus $status
  }
  return $twin
}

# Find the net of a port, giving the port a net of its own if it shares one
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net NULL
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_[regsub -all {[^A-Za-z0-9]} $name _]"]
    $bterm connect $net
  }
  return $net
}

# Swap every flop for its scan twin and tie the test enables to scan_en
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
      continue
    }
    set twin [scan_replace_instance $inst [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]]
    [$twin findITerm SE] connect $enable
    incr swapped
  }

  # Refuse flops that have no scan twin
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "scan: [$inst getName] ($master) has no scan twin"
    }
  }

  # Move clock gate test enables from their tie cells to scan_en
  set gates 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} {
      continue
    }
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend ties [$driver getInst]
        }
      }
      $pin disconnect
    }
    $pin connect $enable
    incr gates
  }

  # Remove tie cells left without loads
  set removed 0
  foreach tie [lsort -unique $ties] {
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      continue
    }
    set net [[$tie getFirstOutput] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan: $swapped flops swapped, $gates clock gate test enables on scan_en, $removed tie cells removed"
}

# Name the clock port behind a flop, through clock gates and buffers
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

# Drive a scan output port from a net through a new buffer
proc scan_drive_port {name from near} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port [scan_port_net $name]

  # Remove what drove the port before
  foreach driver [$port getITerms] {
    if {[$driver isOutputSignal]} {
      set old [$driver getInst]
      $driver disconnect
      set used 0
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $old
      }
    }
  }

  set buffer [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  set drive [odb::dbInst_create $block $buffer "scan_out_buffer_[regsub -all {[^0-9]} $name {}]"]
  [$drive findITerm A] connect $from
  [$drive findITerm Y] connect $port
  $drive setOrigin {*}$near
  $drive setPlacementStatus PLACED
}

# Stitch chains by placement
# The flops of each clock get chains of their own, in proportion to their
# number. Each chain takes an equal vertical slice of its clock's flops and
# walks up it in 5.4 um strips, alternately west and east. Chains use the scan
# ports from index first on, and a buffer drives each scan_out from the last flop.
proc scan_stitch {chains first} {
  set block [ord::get_db_block]
  set strip [$block micronsToDbu 5.4]

  # Sort the flops by clock
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend domains [scan_clock_of $inst] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count 0
  dict for {clock flops} $domains {
    set count [expr {$count + [llength $flops]}]
  }
  if {$count == 0} {
    error "scan: no scan flops to stitch"
  }
  if {[dict size $domains] > $chains} {
    error "scan: [dict size $domains] clocks for $chains chains"
  }

  # Share the chains among the clocks
  set left $chains
  set shares {}
  set clocks [lsort [dict keys $domains]]
  foreach clock $clocks {
    set remaining [expr {[llength $clocks] - [llength $shares] - 1}]
    set share [expr {max(1, round(double($chains) * [llength [dict get $domains $clock]] / $count))}]
    set share [expr {min($share, $left - $remaining)}]
    if {$remaining == 0} {
      set share $left
    }
    lappend shares $share
    set left [expr {$left - $share}]
  }

  set chain $first
  set longest 0
  foreach clock $clocks share $shares {
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set total [llength $flops]
    for {set slice 0} {$slice < $share} {incr slice} {
      set from [expr {$slice * $total / $share}]
      set to [expr {($slice + 1) * $total / $share - 1}]

      # Order the slice
      set keyed {}
      foreach flop [lrange $flops $from $to] {
        lassign $flop inst x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
      }
      set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

      # Thread the chain
      set previous [scan_port_net "scan_in\[$chain\]"]
      foreach item $ordered {
        set inst [lindex $item 2]
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
          $pin disconnect
        }
        $pin connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
          $output connect $previous
        }
      }
      scan_drive_port "scan_out\[$chain\]" $previous [[lindex $ordered end 2] getOrigin]

      set length [llength $ordered]
      set longest [expr {max($longest, $length)}]
      puts "scan: chain $chain on $clock has $length flops"
      incr chain
    }
  }
  puts "scan: $count flops in $chains chains, longest $longest"
}

# Bring the chains of hardened blocks out to the block's scan outputs
# Block copy l drives scan_out 8l to 8l+7 from its own scan_out pins.
proc scan_connect_blocks {master width} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "scan: no index in [$inst getName]"
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      set pin [$inst findITerm "scan_out\[$bit\]"]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out_$bit"]
        $pin connect $net
      }
      # The buffer starts beside the block's own pin. At the block's origin
      # (the west strip) it left 349 um of unbuffered wire across each
      # channel between the lanes, up to 1.207 ns of slew (runs 14).
      lassign [$pin getAvgXY] found pin_x pin_y
      if {!$found} {
        error "scan: [$inst getName] scan_out\[$bit\] has no pin shape"
      }
      scan_drive_port "scan_out\[[expr {$width * $index + $bit}]\]" $net [list [expr {$pin_x + [$block micronsToDbu 1.0]}] $pin_y]
    }
    puts "scan: [$inst getName] chains on scan_out [expr {$width * $index}] to [expr {$width * $index + $width - 1}]"
  }
}

# Follow a chain from a net to the next scan flop, through buffers
# Every buffer on the net is followed, not just one: where repair had put a
# functional buffer beside the chain's own, following the wrong one ended the
# trace early, and the chain forked when it was threaded again (runs 18).
proc scan_next_flop {net} {
  set loads [scan_chain_loads $net]
  if {[llength $loads] > 1} {
    error "scan: [llength $loads] chain loads behind net [$net getName]"
  }
  set load [lindex $loads 0]
  if {$load eq "" || [string match scan_out_buffer* [$load getName]]} {
    return ""
  }
  return $load
}

# Find the scan flops and scan output buffers behind a net, through buffers
proc scan_chain_loads {net} {
  set loads {}
  set visited {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[string match scan_out_buffer* [$inst getName]]} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $loads
}

# Order each chain by clock arrival once the tree is built
# A shift from a flop to one clocked later fails hold unless buffered. Each
# chain keeps its flops but visits its leaf clock nets from the latest to the
# earliest arrival, and walks each leaf's flops by position, so that a hop
# never goes to a later clock by more than a leaf's own spread.
proc scan_reorder {chains first} {
  set block [ord::get_db_block]
  set total 0
  sta::find_timing_cmd 1
  for {set chain $first} {$chain < $first + $chains} {incr chain} {

    # Trace the chain
    set flops {}
    set net [scan_port_net "scan_in\[$chain\]"]
    while {[set inst [scan_next_flop $net]] ne ""} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    set output [$block findInst "scan_out_buffer_$chain"]
    if {$output eq "NULL" || ![llength $flops]} {
      error "scan: chain $chain can't be traced"
    }
    if {[scan_chain_loads $net] ne [list $output]} {
      error "scan: chain $chain ends after [llength $flops] flops, not at its output buffer"
    }

    # Key each flop by its leaf's arrival and its position
    set arrival {}
    set keyed {}
    foreach inst $flops {
      set leaf [[$inst findITerm CLK] getNet]
      set leaf_name [$leaf getName]
      if {![dict exists $arrival $leaf_name]} {
        set pin [sta::find_pin "[$inst getName]/CLK"]
        set late 0.0
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
          dict for {corner time} $corners {
            set late [expr {max($late, $time)}]
          }
        }
        dict set arrival $leaf_name [expr {round($late * 1e12)}]
      }
      set box [$inst getBBox]
      lappend keyed [list [expr {-[dict get $arrival $leaf_name]}] $leaf_name [$box xMin] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]

    # Thread the chain again
    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach item $ordered {
      set inst [lindex $item 3]
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set drive [$output findITerm A]
    $drive disconnect
    $drive connect $previous
    incr total [llength $ordered]
    puts "scan: chain $chain ordered over [dict size $arrival] leaf clock nets, [llength $ordered] flops"
  }
  puts "scan: $total flops ordered by clock arrival"
}
