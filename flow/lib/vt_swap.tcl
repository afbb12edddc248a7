# Trade SLVT cells for LVT on the routed, extracted parasitics (routed ECO)

# Set the share and the slack kept
# Each level may hold at most 28% SLVT cells. A cell is traded only where
# every path through it keeps 60 ps of setup slack at the slow corner, and the
# trade is taken back in steps if the worst slack ends below zero. An SLVT
# and an LVT cell of one name have the same footprint and pins, so the
# wires stand. The slack is read from the extracted parasitics with the
# propagated tree. On global-route parasitics the swaps are not read back
# consistently (flow/lib/post_grt.tcl), so the trade is made only after
# extraction.
set share_target 0.27
set slack_floor 60.0

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(RFD_FLOW)/lib/vt_count.tcl

lassign [::rfd_vt_count] cells slvt
set allowed [expr {int($share_target * $cells)}]
puts [format "vt_swap: %d SLVT of %d cells (%.1f%%), %d allowed" $slvt $cells [expr {100.0 * $slvt / $cells}] $allowed]

# Rank the SLVT cells by the setup slack through them
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  # Drivers sped up for slew by the routed ECO stay fast
  if {[info exists ::rfd_vt_keep] && [dict exists $::rfd_vt_keep [$inst getName]]} {
    continue
  }
  set twin [$db findMaster [regsub {_SL$} $name _L]]
  if {$twin eq "NULL"} {
    continue
  }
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
  if {$worst >= $slack_floor} {
    lappend candidates [list $worst $inst $twin]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt_swap: [llength $candidates] SLVT cells keep $slack_floor ps or more"

# Trade in steps, most slack first
# A step is kept where the worst slack ends no lower than before, or not
# below zero; otherwise it is taken back and tried again at half its size,
# down to 50 cells; after 20 steps of 50 taken back it stops. The lane of the frozen outline began at -8.6 ps, where the
# first version, which took back every step that ended below zero, traded
# nothing and left 30.4% SLVT (runs 15).
set traded 0
set needed [expr {$slvt - $allowed}]
set floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
# A step is also taken back where it puts a pin over its slew limit: on the
# lane of runs 31 the trade slowed the driver u_banks/_5395_, and sign-off
# read 0.3376 ns at u_banks/response_data[50] against 0.32.
set slew_over [sta::max_slew_violation_count]
puts "vt_swap: $slew_over pins over their slew limit before the trade"
set position 0
set size 1000
set failures 0
while {$traded < $needed && $position < [llength $candidates] && $failures < 20} {
  set step [lrange $candidates $position [expr {$position + $size - 1}]]
  set undo {}
  foreach item $step {
    lassign $item slack inst twin
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  set worst [sta::worst_slack_cmd max]
  if {$worst < $floor || [sta::max_slew_violation_count] > $slew_over} {
    foreach item $undo {
      lassign $item inst master
      $inst swapMaster $master
    }
    puts [format "vt_swap: step of %d taken back, worst slack %.1f ps, %d pins over their slew limit" [llength $step] [sta::time_sta_ui $worst] [sta::max_slew_violation_count]]
    if {$size > 50} {
      set size [expr {$size / 2}]
    } else {
      # Skip a step that cannot go at the smallest size; stop after 20
      incr position $size
      incr failures
    }
    continue
  }
  incr position [llength $step]
  incr traded [llength $step]
  puts [format "vt_swap: %d traded, worst slack %.1f ps" $traded [sta::time_sta_ui $worst]]
}

lassign [::rfd_vt_count] cells slvt
puts [format "vt_swap: %d SLVT of %d cells (%.1f%%) after %d trades" $slvt $cells [expr {100.0 * $slvt / $cells}] $traded]
