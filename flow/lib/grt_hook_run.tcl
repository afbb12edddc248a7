# Run the level's global-route hook on a written global-route database

# The hook (POST_GLOBAL_ROUTE_TCL) is part of the global-route stage. This
# script applies it to a 5_1_grt.odb written before the hook changed, in a
# session of its own. The database keeps its global routes: they are read
# back for the incremental routes, not routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(RFD_FLOW)/lib/grt_layers.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
source $::env(POST_GLOBAL_ROUTE_TCL)
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
