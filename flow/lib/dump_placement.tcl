# Placement dump for pictures

# Read the placed database
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_TSV) w]

# Write the die, then every instance with its unit
set die [$block getDieArea]
puts $out "die\tdie\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t$dbu"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  set unit [lindex [split [$inst getName] "/"] 0]
  if {$kind eq "cell" && ![string match u_* $unit]} {
    set unit other
  }
  puts $out "$kind\t$unit\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  incr count
}

# Write the signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin\t[$term getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
}
close $out
puts "dump_placement: $count instances to $::env(PICTURE_TSV)"
