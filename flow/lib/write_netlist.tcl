# Gate-level netlist from a database

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
puts "netlist: [llength [$block getInsts]] instances in $::env(NETLIST_ODB)"
write_verilog $::env(NETLIST_FILE)
puts "netlist: written to $::env(NETLIST_FILE)"
# Stop here without a cone file
# A return at the top of a main script is an error in OpenROAD.
if {![info exists ::env(NETLIST_CONE_FILE)] || $::env(NETLIST_CONE_FILE) eq ""} {
  exit 0
}

# Keep only what drives the scan shift
# A scan flop's data input matters only while scan_en is low, and a clock
# gate's enable only while its test enable is low. Their cones are removed,
# so those pins float and read X, which a flop passes on unless SE is 1.
set keep {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDF* $name]} {
    set pins {SI SE CLK}
  } elseif {[string match ICG* $name]} {
    set pins {SE CLK}
  } elseif {[$master isBlock] && [$master findMTerm scan_en] ne "NULL"} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(scan_in\[\d+\]|scan_en|\w+_clk)$} [[$iterm getMTerm] getName]]} {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
  } else {
    continue
  }
  dict set keep [$inst getId] 1
  foreach pin $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}

# Walk back through the drivers
set visited {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $keep [$inst getId]]} {
      continue
    }
    dict set keep [$inst getId] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getId]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "netlist: $removed instances outside the scan cone removed, [dict size $keep] kept"
write_verilog $::env(NETLIST_CONE_FILE)
puts "netlist: scan cone written to $::env(NETLIST_CONE_FILE)"
