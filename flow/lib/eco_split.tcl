# Split wire-bound nets and move far clock drivers on the routed database

# Sourced by eco_vt.tcl with ::rfd_split_nets set to the nets whose slew
# stays over the bound with the fastest driver. On such a net the slew grows
# along the wire, not at the driver (runs 17: a BUFx24 drove 100 loads with
# 27.9 ps at its output and 339 ps at its farthest load, through 113 ps of
# wire delay). The loads are parted by place into groups of at most
# rfd_split_loads, each behind a buffer at the group's centre, so each wire
# tree is a fraction of the old one.
set ::rfd_split_loads 24
set ::rfd_split_cell BUFx6f_ASAP7_75t_L

# A clock leaf whose driver the tree left far from its registers gains its
# slew on the wire: on the frozen lane a BUFx12 sat 45 um from its eight
# registers, which lay within 7 um, and gave 31.9 ps at its output and
# 69.6 ps at the registers at SS (65.0 ps at TT against the limit of 60).
# Such a driver is moved to its registers' centre, where its leaf wire
# gains more than rfd_clock_wire_slew at the slow corner. No other leaf
# of that lane gained more than 23.2 ps.
set ::rfd_clock_wire_slew 30.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [lindex [get_lib_cells */$::rfd_split_cell] 0]
if {$master eq ""} {
  error "eco: no cell $::rfd_split_cell"
}

# Find the clock drivers to move
set moves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set worst 0.0
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/CLK"] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr registers
  }
  if {$registers == 0} {
    continue
  }
  set inst [$driver getInst]
  set start [get_property [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"] slew_max]
  if {$worst - $start > $::rfd_clock_wire_slew} {
    lappend moves [list $inst [expr {int($sum_x / $registers)}] [expr {int($sum_y / $registers)}]]
    puts [format "eco: clock leaf %s gains %.1f ps on its wire (%.1f to %.1f), its driver moves" \
      [$net getName] [expr {$worst - $start}] $start $worst]
  }
}
if {[llength $::rfd_split_nets] == 0 && [llength $moves] == 0} {
  puts "eco: no net to split and no clock driver to move"
  return
}

# Track the nets to be routed again, keeping every routed wire
# No fresh global route: one rebuilt every net's guides, and the detailed
# router then took the whole lane again (runs 17: two passes of 26 minutes,
# 5,150 violations after the first). The incremental session routes only
# the nets whose wires are destroyed below.
global_route -start_incremental

# Set up the legalizer with every cell locked, so that no routed cell moves
# (insert_buffer needs it set up). Unlocked, the legalizer is free to move
# routed cells away from their wires.
set split_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend split_locked $inst
  }
}
set split_places [dict create]
foreach inst $split_locked {
  dict set split_places [$inst getName] [$inst getLocation]
}
detailed_placement
set shifted 0
foreach inst $split_locked {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne [dict get $split_places [$inst getName]]} {
    incr shifted
  }
}
if {$shifted > 0} {
  error "eco: the legalizer moved $shifted routed cells before the split"
}

# Record every cell before the split
set split_before [dict create]
foreach inst [$block getInsts] {
  dict set split_before [$inst getName] 1
}

# Part each net's loads by place
set count 0
foreach name $::rfd_split_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: split net $name not found"
  }
  # Leave clock nets to the tree
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    puts "eco: $name is not driven by a logic cell, left whole"
    continue
  }
  set clocked 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clocked 1
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
  if {$clocked} {
    puts "eco: $name clocks registers, left whole"
    continue
  }
  set groups [expr {int(ceil(double([llength $loads]) / $::rfd_split_loads))}]
  if {$groups < 2} {
    puts "eco: $name has [llength $loads] loads, left whole"
    continue
  }
  # Cut along the net's longer side, in equal groups
  set xs [lmap item $loads {lindex $item 1}]
  set ys [lmap item $loads {lindex $item 2}]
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
    foreach item $group {
      lassign $item iterm x y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr count
    set x [expr {$sum_x / [llength $group] / $dbu}]
    set y [expr {$sum_y / [llength $group] / $dbu}]
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
      -buffer_name rfd_split_$count -net_name rfd_split_net_$count
  }
  puts [format "eco: %s split into %d groups of up to %d loads" $name $groups $size]
}
puts "eco: $count split buffers put in"

# Move the clock drivers
set moved {}
foreach move $moves {
  lassign $move inst x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  lappend moved [$inst getName]
}
puts "eco: [llength $moved] clock drivers moved"

# Legalize the new and moved cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $split_before [$inst getName]] || [$inst getName] in $moved} {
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

# Route the nets of the new and moved cells again
::rfd_eco_route $changed
