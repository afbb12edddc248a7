# After the clock tree

# Clock each SRAM from the leaf of its nearest register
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
  # The SRAM gets a twin of the leaf's driver of its own, fed from the
  # driver's input, so that it adds no load to the registers' leaf: a leaf
  # of twelve registers and two SRAM clock pins reached 64.4 ps of clock
  # slew at TT on the lane of runs 19 at global route. A leaf driven by a
  # clock gate or any other cell keeps the SRAM on its net.
  set leaf [[$best findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set twin ""
  if {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set source ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
      }
    }
    if {$source ne ""} {
      set master [[$driver getInst] getMaster]
      set name "sram_clock_[llength [$block getInsts]]"
      set twin [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $source
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      $pin connect $net
      # Beside the driver; the move below takes it to the SRAM's pin
      $twin setLocation {*}[[$driver getInst] getLocation]
      $twin setPlacementStatus PLACED
      puts "clock: [[$pin getInst] getName] on $name, a [$master getName] beside [[$driver getInst] getName]"
    }
  }
  if {$twin eq ""} {
    $pin connect $leaf
    puts "clock: [[$pin getInst] getName] on the clock of [$best getName]"
  }
}
global_connect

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
