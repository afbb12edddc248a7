# Pin groups by query

# List the ports that match each pattern in turn, every bus in bit order
proc ordered_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        set bit -1
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    foreach item [lsort -integer -index 0 $matched] {
      lappend names [lindex $item 1]
    }
  }
  return $names
}

# Constrain a group of ports to one stretch of an edge, in the order given
proc pin_group {edge from to patterns} {
  set names [ordered_ports $patterns]
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to -group -order
  return [llength $names]
}
