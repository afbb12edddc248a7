# Synthesis with clock gates

# Insert clock gates ahead of flop mapping
# ORFS has no hook between its generic mapping and dfflibmap, so this procedure
# takes the name first. yosys -import keeps an existing command of the same name.
# The gate's test enable is tied low here and moved to scan_en after floorplan.
proc dfflibmap {args} {
  yosys log "Clock gating: ICGx1 on enable groups of $::env(CLOCK_GATE_MIN_FLOPS) or more flops"
  yosys clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
