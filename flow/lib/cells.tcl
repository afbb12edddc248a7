# Cell count by threshold voltage

read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the cells
set total 0
set area 0.0
array set by_vt {L 0 R 0 SL 0}
set flops 0
set gates 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr total
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr by_vt($vt)
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}

# Report
puts [format "cells: %d standard cells, %.0f um2, %d flops, %d clock gates, %d macros" $total $area $flops $gates $macros]
foreach vt {L R SL} {
  puts [format "cells: %-2s %6d (%.1f%%)" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($total, 1)}]]
}
