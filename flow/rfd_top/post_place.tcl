# After the top's global placement

# Move each lane's MBIST and reset registers beside its pins
# Synthesis keeps one set of these registers a lane. Left where the placer
# put them, the set of lane 5 sat far from the lane and its last MBIST stage
# missed setup by 96 ps in flat timing. Each set goes to a 14 um wide box of
# the east strip beside the lower half of its lane's east edge, where the
# lane's MBIST and reset pins are, and detailed placement legalizes it there.
# A placement region would do the same, but the global placer diverged on
# regions this small.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfd_lane"} {
    regexp {g_lane\\?\[(\d)\\?\]} [$inst getName] -> index
    set lane($index) $inst
  }
}
foreach index [lsort -integer [array names lane]] {
  set box [$lane($index) getBBox]
  set x0 [expr {[$box xMax] + 1 * $dbu}]
  set width [expr {14 * $dbu}]
  set y0 [expr {[$box yMin] + 2 * $dbu}]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "^g_lane\\\\?\\\[$index\\\\?\\\]\\.(bist_|core_rst_lane_n)" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "post_place: no MBIST or reset registers found for lane $index"
  }

  # Stack them in four columns up the box
  set position 0
  foreach inst $members {
    set column [expr {$position % 4}]
    set row [expr {$position / 4}]
    $inst setLocation [expr {$x0 + $column * $width / 4}] [expr {$y0 + 2 * $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr position
  }
  puts "post_place: [llength $members] MBIST and reset registers of lane $index moved beside its pins"
}

# Stitch the scan chains by the new places
source $::env(RFD_FLOW)/lib/stitch.tcl
