# Top floorplan

source $::env(RFD_FLOW)/lib/pins.tcl
source $::env(RFD_FLOW)/lib/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_east [expr {double([$die xMax]) / $dbu}]
set die_north [expr {double([$die yMax]) / $dbu}]

# Find the lanes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfd_lane"} {
    if {![regexp {g_lane\\?\[(\d)\\?\]} [$inst getName] -> index]} {
      error "floorplan: lane [$inst getName] is not in a g_lane\[l\] block"
    }
    set lane($index) $inst
  }
}
set lanes [array size lane]
if {$lanes < 6 || $lanes > 8} {
  error "floorplan: $lanes lanes, 6 to 8 expected"
}

# Stack the lanes up the column
# Every lane is placed R0, so its ingest pins face the west edge and its drain
# pins the east strip. Lane 0 sits on the 30 um south strip, and the 4 um
# channels between lanes stay plain, since the keep-outs cut their rows.
set west_strip 5.0
set south_strip 30.0
set channel 4.0
set lane_height [expr {[[$lane(0) getMaster] getHeight] / double($dbu)}]
for {set index 0} {$index < $lanes} {incr index} {
  set y [expr {$south_strip + $index * ($lane_height + $channel)}]
  place_macro -macro_name [$lane($index) getName] -location [list $west_strip $y] -orientation R0
  $lane($index) setPlacementStatus FIRM
  set box [$lane($index) getBBox]
  set lane_south($index) [expr {double([$box yMin]) / $dbu}]
  set lane_north($index) [expr {double([$box yMax]) / $dbu}]
  puts "floorplan: lane $index at x [expr {double([$box xMin]) / $dbu}], y $lane_south($index) to $lane_north($index) um"
}

# Put each ingest link beside its lane on the west edge
# The top keeps all eight links as ports. A link with no lane (LANES below 8)
# drives nothing, so it goes beside the south strip, where it takes no room
# from a lane's own link.
set spare {}
for {set index 0} {$index < 8} {incr index} {
  set link [list ing${index}_valid ing${index}_ready ing${index}_last ing${index}_bytes* ing${index}_data*]
  if {$index < $lanes} {
    pin_group left [expr {$lane_south($index) + 1}] [expr {$lane_north($index) - 1}] $link
  } else {
    lappend spare {*}$link
  }
}
if {[llength $spare]} {
  pin_group left 1 [expr {$south_strip - 1}] $spare
}

# Group the drain ports around the middle of the east edge
# core_clk enters at the middle, with ports 0 to 3 below it and 4 to 7 above.
set middle [expr {$die_north / 2}]
set span 38.0
pin_group right [expr {$middle - 1}] [expr {$middle + 1}] {core_clk}
for {set port 0} {$port < 8} {incr port} {
  if {$port < 4} {
    set from [expr {$middle - 2 - (4 - $port) * $span}]
  } else {
    set from [expr {$middle + 2 + ($port - 4) * $span}]
  }
  pin_group right $from [expr {$from + $span - 0.5}] [list drn${port}_req_valid drn${port}_req_stream* drn${port}_req_ready drn${port}_rsp_valid drn${port}_rsp_last drn${port}_rsp_error drn${port}_rsp_count* drn${port}_rsp_data* drn${port}_avail*]
}

# Put control, test, the control clock and resets on the south edge
pin_group bottom 10 120 {axi_aw* axi_w* axi_b* axi_ar* axi_r*}
pin_group bottom 125 140 {ctl_clk ctl_rst_n core_rst_n}
pin_group bottom 145 [expr {$die_east - 10}] {scan_en scan_in* scan_out*}

# Place the pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Swap in the scan flops
scan_swap
