# Lane floorplan

source $::env(RFD_FLOW)/lib/pins.tcl
source $::env(RFD_FLOW)/lib/scan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

# Find the macros
# Bank b's halves are u_sram_lo (bits 63:0) and u_sram_hi (bits 127:64).
# The netlist escapes the brackets of generate names.
set history {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {![regexp {g_bank\\?\[(\d)\\?\]\.u_sram_(lo|hi)} $name -> bank half]} {
        error "floorplan: bank macro $name is not in a g_bank\[b\].u_sram_lo or _hi wrapper"
      }
      set bank_macro($bank,$half) $inst
    }
    fakeram7_256x32 {
      lappend history $inst
    }
  }
}
if {[array size bank_macro] != 8 || [llength $history] != 1} {
  error "floorplan: expected 8 bank macros and 1 history macro, found [array size bank_macro] and [llength $history]"
}

# Place the macro row along the north edge
# Pins are on the west edge of an unflipped macro. Each bank puts its low half
# mirrored (MY) and its high half unflipped on either side of a pin channel, so
# both face the channel that holds their collars and the bank mux. Neighbouring
# banks meet back to back. Bank 3 is nearest the read port at the east edge, and
# the history macro closes the row at the west end, its pins facing the delta coder.
set channel 12.0
set east_gap 12.0
set width [expr {[[$bank_macro(0,lo) getMaster] getWidth] / double($dbu)}]
set height [expr {[[$bank_macro(0,lo) getMaster] getHeight] / double($dbu)}]
set y [expr {$core_north - $height}]

# Lower the row onto the grid that place_macro snaps to
# place_macro rounds the location to its own grid, which can put the top edge a
# few nanometres past the core. Probe with the history macro at the west end of
# the core and step down until it fits. Each probe goes 10 um further east,
# because place_macro counts a macro's old place as an overlap.
set probe [lindex $history 0]
set over 1
for {set tries 0} {$over > 0 && $tries < 8} {incr tries} {
  place_macro -macro_name [$probe getName] -location [list [expr {$core_west + 10.0 * $tries}] $y] -orientation R0
  set over [expr {[[$probe getBBox] yMax] - [$core yMax]}]
  $probe setPlacementStatus UNPLACED
  if {$over > 0} {
    set y [expr {$y - 2.0 * $over / $dbu}]
  }
}

# Place the banks from the east, then the history macro
set x [expr {$core_east - $east_gap}]
for {set bank 3} {$bank >= 0} {incr bank -1} {
  set x [expr {$x - $width}]
  place_macro -macro_name [$bank_macro($bank,hi) getName] -location [list $x $y] -orientation R0
  set x [expr {$x - $channel - $width}]
  place_macro -macro_name [$bank_macro($bank,lo) getName] -location [list $x $y] -orientation MY
}
set history_width [expr {[[$probe getMaster] getWidth] / double($dbu)}]
set x [expr {$x - $history_width}]
place_macro -macro_name [$probe getName] -location [list $x $y] -orientation R0
puts "floorplan: macro row from x $x to [expr {$core_east - $east_gap}] um, y $y to $core_north um"

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Ingest link on the west edge
# ing_hold comes from the top's control logic in the east strip, so it enters
# with the control pins on the east edge.
set die [$block getDieArea]
set die_north [expr {double([$die yMax]) / $dbu}]
pin_group left 2 [expr {$die_north - 2}] {ing_valid ing_ready ing_last ing_bytes* ing_data*}

# Drain port on the east edge beside the banks, clock at the middle
set middle [expr {$die_north / 2}]
pin_group right [expr {$middle + 1.5}] [expr {$die_north - 1}] {drn_req_valid drn_req_stream* drn_rsp_valid drn_rsp_last drn_rsp_error drn_rsp_count* drn_rsp_data* drn_avail*}
pin_group right [expr {$middle - 1}] [expr {$middle + 1}] {core_clk}

# Control, MBIST, status and scan below the clock
pin_group right 1 [expr {$middle - 1.5}] {core_rst_n ing_hold bist_active bist_macro* bist_ce bist_we bist_addr* bist_data bist_check bist_clear bist_fail* sta_idle sta_error scan_en scan_in* scan_out*}

# Place the pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Swap in the scan flops
scan_swap
