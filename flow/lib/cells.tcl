# Cell count by kind and threshold voltage

read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the kind of a cell
# Clock tree cells are the tree builder's buffers and the delay buffers that
# the tree steps add; hold buffers are the resizer's, named hold*.
proc ::cell_kind {inst name} {
  set instance [$inst getName]
  if {[regexp {^TAPCELL} $name]} {
    return taps
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    return flops
  }
  if {[string match ICG* $name]} {
    return clock_gates
  }
  if {[regexp {^(clkbuf|clkinv|clkload|delaybuf|port_skew|cts_)} $instance] || [regexp {_delay_[0-9]+} $instance]} {
    return clock_tree
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    if {[regexp {(^|/)hold[0-9]+$} $instance]} {
      return hold_buffers
    }
    return buffers_inverters
  }
  return logic
}

# Count the cells
array set by_kind {flops 0 clock_gates 0 logic 0 buffers_inverters 0 hold_buffers 0 clock_tree 0 taps 0}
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
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr by_kind([::cell_kind $inst $name])
  if {[regexp {^TAPCELL} $name]} {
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
foreach kind {flops clock_gates logic buffers_inverters hold_buffers clock_tree taps} {
  puts [format "cells: %-17s %6d" $kind $by_kind($kind)]
}
foreach vt {L R SL} {
  puts [format "cells: %-2s %6d (%.1f%%)" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($total, 1)}]]
}
