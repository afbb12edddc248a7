# Scan stitching after global placement

source $::env(RFD_FLOW)/lib/scan.tcl

# Free scan_en for repair_design
unset_dont_touch [get_nets scan_en]

# Stitch the block's own chains after those of its hardened blocks
set first 0
if {[info exists ::env(SCAN_BLOCK)] && $::env(SCAN_BLOCK) ne ""} {
  lassign $::env(SCAN_BLOCK) master count
  scan_connect_blocks $master 8
  set first [expr {8 * $count}]
}
scan_stitch $::env(SCAN_CHAINS) $first
