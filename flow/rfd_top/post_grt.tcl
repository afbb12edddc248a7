# After the top's global route: repeat long wires, then the shared steps

# Why
# On the top routed in runs 18, sign-off read up to 0.428 ns of slew against
# 0.32 at SS on 14 pins, the worst at the inputs of repair buffers at the far
# end of single-load wires of about 210 um in the east strip (net4129 from
# wire4131 to wire12608, 4.31 kOhm and 50.8 fF once extracted). The stage's
# repair had judged the same pins at 0.199 to 0.225 ns on global-route
# parasitics, so the routed slew came out 1.5 to 1.9 times the estimate; the
# routed wires carry more coupling to the crossbar's parallel buses than the
# estimate.
#
# What
# Every net longer than 140 um gets repeaters, and every pin is repaired to
# 55% of the slew limit (a margin of 45%, where the estimate's worst ratio of
# 1.72 on logic pins then ends at 0.30 ns). The changed nets are routed again,
# and timing is repaired on them, before the SLVT count and the
# hold patch read it.
detailed_placement
estimate_parasitics -global_routing
repair_design -max_wire_length 140 -slew_margin 45 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_long_wires.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3

# Repair timing again on the repeated wires
# The stage's own timing repair ran before them: the repeaters left one
# endpoint 16.2 ps short (lane 4's sta_idle into u_control) in runs 19.
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_long_wires_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Balance the port registers again on global-route parasitics
# On the top rebuilt in runs 22, the tree stage left the port registers
# within 40.6 ps of their mean on placement estimates, and sign-off read
# 68.8 ps on the routed top: the crossbar's output registers behind the clock
# gate u_xbar/_28046_ were routed 20 to 45 ps later than estimated. Here the
# arrivals are read on the global routes, and each round's delay buffers are
# routed before the next reading.
# The stage loads the written constraints, which lack the clock arrival
# procedures, so the source constraints are read again first.
set ::clock_tree_built 1
source $::env(RFD_SDC)
estimate_parasitics -global_routing
source $::env(RFD_FLOW)/lib/port_skew.tcl
proc ::rfd_route_delay_buffers {} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_skew.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
set inserted [::rfd_balance_port_registers core_clk slow 25.0 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L port_skew_grt ::rfd_route_delay_buffers]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_skew.rpt
estimate_parasitics -global_routing
if {$inserted > 0} {
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_skew_timing.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

source $::env(RFD_FLOW)/lib/post_grt.tcl
