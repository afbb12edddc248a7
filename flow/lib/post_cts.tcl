# After the clock tree

# Hang each SRAM clock pin on the leaf net of its nearest register
set block [ord::get_db_block]
foreach pin $::rfd_sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set d [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  $pin connect [[$best findITerm CLK] getNet]
  puts "clock: [[$pin getInst] getName] on the clock of [$best getName]"
}

# Bring clock buffers to the pins that they drive (flow/lib/clock_leaves.tcl)
# The detailed placement at the end of this hook legalises them.
source $::env(RFD_FLOW)/lib/clock_leaves.tcl
::rfd_centre_clock_buffers 10.0 2.0 40.0 BUFx12_ASAP7_75t_L

# Budget the ports against the built tree
set ::clock_tree_built 1
source $::env(RFD_SDC)
estimate_parasitics -placement

# Balance the port registers as a group, then budget the ports again
source $::env(RFD_FLOW)/lib/port_skew.tcl
if {[::rfd_balance_port_registers core_clk slow 25.0 BUFx2_ASAP7_75t_L] > 0} {
  source $::env(RFD_SDC)
  estimate_parasitics -placement
}

# Clock the ingest registers earlier (flow/lib/ingest_skew.tcl)
# Only with RFD_INGEST_SKEW at 1, the lane's setting since runs 17
if {[info exists ::env(RFD_INGEST_SKEW)] && $::env(RFD_INGEST_SKEW) eq "1"} {
  source $::env(RFD_FLOW)/lib/ingest_skew.tcl
  if {[::rfd_advance_ingest core_clk {ing_valid ing_data* ing_bytes* ing_last} 35.0 BUFx2_ASAP7_75t_L] > 0} {
    source $::env(RFD_SDC)
    estimate_parasitics -placement
  }
}

# Order the scan chains by clock arrival
source $::env(RFD_FLOW)/lib/scan.tcl
scan_reorder $::env(SCAN_CHAINS) [expr {[info exists ::env(SCAN_BLOCK)] && $::env(SCAN_BLOCK) ne "" ? 8 * [lindex $::env(SCAN_BLOCK) 1] : 0}]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
