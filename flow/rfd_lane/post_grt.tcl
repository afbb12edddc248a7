# After the lane's global route: the shared steps, a repair round, the shared
# steps again

# Why
# On the lane at global route in runs 19 (variant s16c), the stage's timing
# repair ended at +0.5 ps of setup after taking out 200 buffers, and the
# incremental global route after it read -61.4 ps (lane 5's stream pointer
# ready_q into g_bank[0].u_queue/entry_data through an AO221x1 that drove
# 22 fF at 251 ps of slew) and 25 pins over the 0.32 ns slew limit, the worst
# 0.381 ns at u_banks/_3637_/C2. The repair had judged the changed nets on
# estimates; routed, they were longer.
#
# What
# The shared steps (SLVT count, hold patch) run first, as in
# every global-route stage of the project. Then up to two rounds of slew
# repair at the stage's margin and timing repair that keeps repair_design's
# buffers (-skip_buffer_removal), each followed by an incremental global
# route, until setup and slew are met on the routed estimate. The shared
# steps then run again on the result, since the round moves hold.
#
# Before the round, nets of many loads whose estimated slew passes 47% of
# the limit are split by place (flow/lib/grt_split.tcl): routed, such a net
# of the lane of runs 20 read 2.01 times its estimate.

# Keep the stage's database ahead of the hook, so that a changed hook can be
# applied to it (as a variant's 5_1_grt.odb, make grt-hook-lane) without the
# hour of the stage before it.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_pre_hook.odb

source $::env(RFD_FLOW)/lib/post_grt.tcl

# The rounds aim at the flow's setup margin (SETUP_SLACK_MARGIN, in ps)
set ::rfd_grt_setup_goal 0.0
if {[info exists ::env(SETUP_SLACK_MARGIN)] && $::env(SETUP_SLACK_MARGIN) ne ""} {
  set ::rfd_grt_setup_goal [expr {$::env(SETUP_SLACK_MARGIN) * 1e-12}]
}

proc ::rfd_lane_grt_state {} {
  estimate_parasitics -global_routing
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "grt_repair: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
  return [list $setup $slew $cap]
}

proc ::rfd_lane_grt_round {round} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_design_$round.rpt
  estimate_parasitics -global_routing
  repair_timing_helper -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_timing_$round.rpt
}

# Split the wire-bound nets of many loads first (flow/lib/grt_split.tcl),
# so that the repair round meets setup and slew with their buffers in.
source $::env(RFD_FLOW)/lib/grt_split.tcl
::rfd_grt_split

lassign [::rfd_lane_grt_state] setup slew cap
for {set round 1} {$round <= 2} {incr round} {
  if {$setup >= $::rfd_grt_setup_goal && $slew == 0 && $cap == 0} {
    puts "grt_repair: met before round $round"
    break
  }
  ::rfd_lane_grt_round $round
  puts "grt_repair: after round $round"
  lassign [::rfd_lane_grt_state] setup slew cap
}

# Split again the nets that the round made
# On the lane of runs 24 the round's slew repair put the buffer wire19628
# ahead of all 81 loads of a bank queue net after the split, estimated at
# 206.3 ps and routed at 363.3 ps against 320.
if {[::rfd_grt_split] > 0} {
  lassign [::rfd_lane_grt_state] setup slew cap
  if {$setup < $::rfd_grt_setup_goal || $slew > 0 || $cap > 0} {
    ::rfd_lane_grt_round 3
    puts "grt_repair: after round 3"
    ::rfd_lane_grt_state
  }
}
report_check_types -max_slew -max_capacitance -violators -digits 3

source $::env(RFD_FLOW)/lib/post_grt.tcl
