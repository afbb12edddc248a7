# After global routing: count the SLVT cells, then mend the last hold misses

# Why the SLVT trade waits for the routed ECO
# On global-route parasitics, a plain master swap leaves the parasitics of
# the swapped cells' nets in a state that the timer and the resizer do not
# read back as before. Probe on the lane's global-route database of runs 24:
# 1,000 SLVT cells with 60 ps of setup slack or more swapped to LVT and back
# again moved the worst setup slack from 0.0 to -13.2 ps, and the next
# insert_buffer stopped with EST-0104 (inconsistent parasitics state), with
# the swaps made inside an incremental global route too; without the swaps
# the same insertions pass. The lane of runs 26 stopped so in its hold patch
# after the trade had taken back every step (each read -8.5 ps against
# -2.4). The routed ECO (flow/lib/eco_vt.tcl) makes the trade on the
# extracted parasitics, where its swaps have held since runs 15, so here
# the share is only counted.
source $::env(RFD_FLOW)/lib/vt_count.tcl
lassign [::rfd_vt_count] cells slvt
puts [format "post_grt: %d SLVT of %d cells (%.1f%%); the trade is left to the routed ECO" \
  $slvt $cells [expr {100.0 * $slvt / $cells}]]
source $::env(RFD_FLOW)/lib/hold_patch.tcl
