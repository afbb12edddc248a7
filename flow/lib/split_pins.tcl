# Supply pins in pieces along their straps

# Cut each supply pin into abutting shapes
# The top's drop analysis takes a block's supply current in at the middle of
# each pin shape. With one shape a strap, each of the lane's M6 straps put
# about 6 mA on one point, and the top's vias beside it read 2.95% of drop,
# against 0.30% with the pins in 16 pieces. The straps themselves stay whole.
set pieces 16
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
        set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
          set from [expr {$length * $piece / $pieces}]
          set to [expr {$length * ($piece + 1) / $pieces}]
          set new [odb::dbBPin_create $bterm]
          if {$horizontal} {
            odb::dbBox_create $new $layer [expr {$x0 + $from}] $y0 [expr {$x0 + $to}] $y1
          } else {
            odb::dbBox_create $new $layer $x0 [expr {$y0 + $from}] $x1 [expr {$y0 + $to}]
          }
          $new setPlacementStatus FIRM
          incr shapes
        }
      }
    }
  }
  puts "split_pins: $net_name has $shapes pin shapes"
}
