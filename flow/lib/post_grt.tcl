# After global routing: trade SLVT cells, then mend the last hold misses

source $::env(RFD_FLOW)/lib/vt_swap.tcl
source $::env(RFD_FLOW)/lib/hold_patch.tcl
