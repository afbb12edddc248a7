Runs
====

Every run that decided something has a record on its own page. Figures are
at the slow corner (SS, 0.63 V, 100 C) at 1.0 GHz with the locked
uncertainty and 5% derate, rest on the typical-only SRAM views, and are
estimates until a routed run with extracted parasitics replaces them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - Lane, first synthesis (:doc:`01_lane_trial_synthesis`)
     - before 0172824, not committed
     - placement and repair
     - -2.6
     - -2.6
     - not judged
     - not routed
     - not routed
     - 8,501 um2 of cells, 388.044 x 86.4 um die
   * - Lane, second synthesis (:doc:`01_lane_trial_synthesis`)
     - before 0172824, not committed
     - placement and repair
     - -0.09
     - -0.09
     - 28 endpoints repaired
     - not routed
     - not routed
     - 9,573 um2 of cells, 50.5% utilization
   * - Top at eight lanes (:doc:`01_lane_trial_synthesis`)
     - before 0172824, not committed
     - placement and repair
     - -139.3
     - -139.3
     - not judged
     - not routed
     - not routed
     - 443 x 756 um die
   * - Bench and mutants (:doc:`02_bench_and_mutants`)
     - 0172824
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Lane, six-lane outline (:doc:`03_six_lane_placement`)
     - 0f90625
     - placement and repair
     - +0.8 (-61.5 placed)
     - 0 (-2,250 placed)
     - +13.4 slow corner
     - not routed
     - not routed
     - 10,704 um2 of cells, 45.5% placed, 342.468 x 109.89 um die
   * - Top, six lanes (:doc:`03_six_lane_placement`)
     - 0f90625
     - placement and repair
     - +24.3
     - 0
     - not judged
     - not routed
     - not routed
     - 2,700 um2 of own cells, 397.47 x 715.34 um die
   * - Lane, tree and global route trial (:doc:`04_lane_clock_tree_trial`)
     - 0f90625
     - global route
     - -1.1
     - -1.1
     - repaired, about 17,000 buffers
     - 0
     - not routed
     - 12,354 um2 of cells, 50.0%
   * - Mutants, six lanes (:doc:`02_bench_and_mutants`)
     - 9f1c410
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Lane, tree with scan order (:doc:`05_clock_tree_and_scan_order`)
     - 2995827 (RTL of 8ba3138)
     - tree, global route; detailed route stopped
     - +0.16 after repair
     - 0
     - 6,087 buffers
     - 0
     - not finished
     - 84,391 cells, 11,783 um2
   * - Lane, routed (:doc:`06_routed_lane`)
     - 7e54189, finished at 76053d7
     - GDS and full sign-off
     - -29.2 (sign-off, SS)
     - 72 endpoints
     - -5.3 ps, 6 endpoints (FF)
     - 0
     - about 36,000 router markers at sign-off
     - 11,790 um2 of cells, 48.4%
   * - Top, routed with the lane's tree-stage views (:doc:`07_routed_top`)
     - 7e54189, GDS at e3f802e
     - GDS, sign-off without DRC and LVS
     - see the record
     - see the record
     - see the record
     - 0
     - 0 (router)
     - 3,122 um2 of own cells, 397.47 x 715.34 um die
   * - Top grid trial, lanes' drop (:doc:`08_top_grid_trial`)
     - 6ac6421
     - floorplan and grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - VDD drop 0.30% against 14.1%
   * - Lane with denser straps (:doc:`09_lane_denser_straps`)
     - cac08e3, ECO of 78de342
     - detailed route, stopped in the third pass
     - +0.6 after repair at global route
     - 0
     - 6,553 and 355 buffers
     - 0
     - 8,046 router violations after the second pass
     - 84,309 cells, 11,795 um2 after the tree
   * - Smaller lane to global route (:doc:`10_smaller_lane_global_route`)
     - c0bc032, flow of 7e5120f
     - tree, global route
     - +0.03 after repair (-85.9 before)
     - 0
     - 7,197 and 309 buffers
     - 0
     - not routed
     - 77,115 cells, 10,673 um2 after the tree
   * - Stall run and mutants (:doc:`11_stall_run_and_mutants`)
     - dfaaf56
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Smaller lane routed, timing ECO (:doc:`12_smaller_lane_routed`)
     - c0bc032, flow of b88ad7a
     - detailed route, ECO routing stopped in its first pass
     - -30.1 extracted before the ECO, +5.3 estimated after
     - 0 after the ECO's estimate
     - -3.4 extracted, +10.0 estimated after 79 buffers
     - 0
     - 0 router violations before the ECO
     - 77,494 cells, 10,705 um2
   * - Smaller lane to GDS and sign-off (:doc:`13_lane_gds_and_signoff`)
     - c0bc032, flow of 5b88894
     - GDS and full sign-off (lane); detailed route stopped (top)
     - +5.8 (sign-off, SS) after the threshold ECO; -30.1 before
     - 0
     - +4.9 ps (FF) after the ECO; -3.4 before
     - 0
     - 0 violations, LVS clean
     - 77,494 cells, 10,705 um2, 45.5%
   * - Top to GDS and sign-off, flat timing (:doc:`14_top_gds_and_signoff`)
     - c0bc032, flow of 17a5d19
     - GDS and full sign-off (top); flat timing of both levels
     - +6.0 (sign-off, SS) after the threshold ECO; -35.1 flat
     - 0
     - -5.5 ps (FF), 62 endpoints, 145 ps in all; -6.0 flat
     - 0
     - 0 violations, LVS clean
     - 25,245 top cells, 3,162 um2; die 397.47 x 715.34 um
   * - Frozen outline: causes, budgets, trial lane routed, frozen RTL to global route (:doc:`15_frozen_outline`)
     - 59ffd0e (trial) and c3b68b0 (frozen RTL), flow of 1b42c23
     - detailed route and ECO (trial lane); global route (frozen lane, top on tree-stage views)
     - +4.7 after the threshold ECO, -59.5 before (trial lane, flow's figure); -6.8 (frozen lane, global route); -57.6 (top, global route)
     - 0 (trial lane after the ECO)
     - -11.2 ps (trial lane after the ECO); -19.7 ps (frozen lane, ingest)
     - 0 (both lanes and the top)
     - 0 router violations (trial lane)
     - 77,162 cells (frozen lane); lane 316.71 x 102.33 um, top 371.71 x 669.98 um
   * - Frozen lane routed and signed off; hold patch; clock depth; ingest skew trial (:doc:`16_frozen_lane_routed`)
     - c3b68b0 (frozen RTL), flow of 206fe7f
     - GDS and full sign-off (lane, SIGNOFF FAIL)
     - -5.7 (sign-off, SS) after the threshold ECO; -28.7 before it (extracted)
     - -5.9 (3 endpoints)
     - -16.4 ps (sign-off, FF), 26 ingest endpoints
     - 0
     - 0 router violations, 0 DRC violations, LVS clean
     - 77,268 cells, 10,612 um2, 52.6% utilization, SLVT 25.8%
   * - Lane with ingest skew routed and signed off; slew on the wire; MBIST on netlists (:doc:`17_skewed_lane_and_wire_slew`)
     - c3b68b0 (frozen RTL), flow of 3631a6e
     - GDS and full sign-off (lane, open on slew and clock slew)
     - +5.7 (sign-off, SS) after the threshold ECO; -22.6 before it (extracted)
     - 0
     - +0.9 ps (sign-off, FF)
     - 0
     - 0 router violations, 0 DRC violations, LVS clean
     - 76,899 cells, 10,587 um2, 52.5% utilization, SLVT 25.9%
   * - Top routed in the frozen outline; views with a slew limit; routed ECO with new wires (:doc:`18_top_routed_frozen`)
     - c3b68b0 (frozen RTL), flow of 3c35107 (top), lane of runs 17
     - GDS and full sign-off (top, open on setup, slew and clock slew)
     - -5.6 (sign-off, SS) after the threshold ECO; -51.1 before it (extracted)
     - -5.6 (1 endpoint)
     - +9.9 ps (sign-off, FF)
     - 0
     - 0 router violations, DRC passes (510 windows), LVS clean
     - 26,493 top cells, 3,185 um2, SLVT 15.2%; die 371.71 x 669.98 um
   * - Top's tree and long wires fixed; two tops routed, the second through sign-off; lane fixes judged at global route (:doc:`19_top_tree_and_long_wires`)
     - c3b68b0 (frozen RTL), flow of a4776d2 (top), lane of runs 17
     - GDS and full sign-off (top, SIGNOFF FAIL only on three pending rows now removed; open on levels and record)
     - +6.5 (sign-off, SS) after the threshold ECO; -12.0 before it (extracted)
     - 0
     - +9.6 ps (sign-off, FF)
     - 0
     - 0 router violations, DRC passes (510 windows), LVS clean
     - 28,445 top cells, 3,494 um2, SLVT 14.3%; die 371.71 x 669.98 um
   * - Lane with a repair round after global route, routed and signed off; top timed on its views (:doc:`20_lane_repair_round_routed`)
     - c3b68b0 (frozen RTL), flow of 1f9aafb (lane)
     - GDS and full sign-off (lane, SIGNOFF OPEN on hold and slew)
     - +5.1 (sign-off, SS) after the threshold ECO; -56.2 before it (extracted)
     - 0
     - -0.05 ps (sign-off, FF), 1 ingest endpoint
     - 0
     - 0 router violations, 0 DRC violations, LVS clean
     - 78,200 cells, 10,706 um2, 52.9% utilization, SLVT 25.5%
   * - Lane with wire-bound nets split at global route, routed and signed off; top through its ECO on the new views and bound to the lane's view (:doc:`21_lane_split_nets`)
     - c3b68b0 (frozen RTL), flow of 16f7bf5 (lane) and 8ef4d01 (top)
     - GDS of both levels; full sign-off (lane SIGNOFF PASS; top: 26 groups passed, run stopped in DRC); flat timing open
     - +5.9 lane, +8.6 top (sign-off, SS) after the threshold ECO; -25.5 and -14.5 before it (extracted)
     - 0
     - +1.0 ps lane, +8.9 ps top (sign-off, FF)
     - 0
     - lane: 0 router violations, DRC and LVS clean; top: routing and LVS pass, DRC not judged (run stopped)
     - 78,793 lane cells, 10,792 um2, 53.2% utilization, SLVT 25.3%; 28,859 top cells, SLVT 14.1%
   * - Top built again from its floorplan on the lane's current view (variant t22, not kept as the top) (:doc:`22_top_rebuilt_flat_reference`)
     - c3b68b0 (frozen RTL), flow of eb22ab0
     - GDS; sign-off stopped after 23 groups: slack and clocks failed
     - +13.4 (sign-off, SS) after the threshold ECO; +3.4 before it (extracted)
     - 0
     - -0.2 ps (sign-off, FF, 1 endpoint); +1.9 ps in the flow with the ECO's clock step of 9849866 (variant t22e, not signed off)
     - 0
     - 0 router violations after 7 passes; DRC, LVS not run
     - port registers 68.8 ps from their mean at SS, clock slew 87.57 ps at TT (both over)
   * - Flat timing's reference; lane release run; full sign-off of the top of runs 21 (:doc:`22_top_rebuilt_flat_reference`)
     - c3b68b0 (frozen RTL), lane of 16f7bf5, top of 8ef4d01, flat timing of eb22ab0
     - lane SIGNOFF PASS (--release); top: SIGNOFF PASS, 29 groups, recorded; flat timing met in every mode
     - +5.9 lane, +8.6 top (sign-off, SS); flat +5.9
     - 0
     - +1.0 ps lane, +8.9 ps top (sign-off, FF); flat +5.3
     - 0
     - top: 0 router violations, DRC (510 windows) and LVS pass
     - as runs 21
   * - Lane of the repaired RTL, from synthesis (:doc:`23_repaired_lane_rtl`)
     - 3ca7da1
     - global route; detailed route not finished (5,676 violations after three passes)
     - 0.0 (global route)
     - 0
     - +6.6 ps (global route)
     - 0
     - not routed
     - 79,672 cells at global route, SLVT 25.3%, frozen outline
   * - Top through its tree stage on views from the lane's global route (variant pre, not kept) (:doc:`23_repaired_lane_rtl`)
     - 8c7fe42
     - tree stage; global route stopped in its slew repair
     - -2.6 (tree stage)
     - not judged
     - +20.0 ps (tree stage)
     - not routed
     - not routed
     - port registers within 135.1 ps of their mean after the group balancing (over 50)
   * - Lane of the repaired RTL, from synthesis again (:doc:`24_both_levels_repaired_rtl`)
     - 3ca7da1, flow of 11e7e39
     - detailed route (0 violations after eight passes); ECO stopped
     - -40.8 (routed, extracted, before the ECO)
     - not judged
     - -10.7 ps (routed, extracted, before the ECO)
     - 0
     - 0 router violations; DRC, LVS not run
     - one net at 363.3 ps of slew against 320 (split again in the hook since)
   * - Top placed and taken to global route on views of the lane's global route (:doc:`24_both_levels_repaired_rtl`)
     - 3ca7da1, flow of 2f7d836
     - global route; detailed route not finished
     - +22.1 (global route)
     - 0
     - +20.0 ps (global route)
     - 0
     - not routed
     - port registers within 24.9 ps of their mean after the tree stage, 28.8 ps on the global routes
   * - Lane of runs 24 taken through the mended ECO and signed off as a flow check (:doc:`25_flow_check_and_short_batches`)
     - 3ca7da1, flow of 14c7d43
     - GDS; SIGNOFF FAIL on design (bench ``bind``), electrical (one net's slew), clocks (port registers) and record, not recorded
     - +5.0 (after the ECO, routed); sign-off slack passes
     - 0
     - +4.2 ps (after the ECO, routed); sign-off slack passes
     - 0
     - DRC, LVS and routing pass
     - port registers 59.0 ps from their mean (over 50); clock nets now on M5 and M6
   * - Lane of the RTL of 018017c, from synthesis (:doc:`25_flow_check_and_short_batches`)
     - 018017c, flow of b0d3ad1
     - global route stopped in its hook (EST-0104 in the hold patch, after the threshold-voltage trade; cause in runs 26)
     - -8.5 (global route, before the stop)
     - not judged
     - not judged
     - 0
     - not routed
     - 10,732 flops, chains of 1,341 and 1,342
   * - Lane of the RTL of 018017c, global route with the hooks of 7c0ba23 (:doc:`26_lane_global_route_and_walker_flush`)
     - 018017c, flow of 7c0ba23
     - global route; detailed route stopped unfinished (the walker's flush fault, R31, replaces this netlist)
     - 0.0 (global route)
     - 0.0
     - +10.0 ps (global route)
     - 0
     - not routed
     - 82,144 cells, 30.5% SLVT before the routed ECO
   * - Lane of the frozen RTL from synthesis, global route and detailed route (:doc:`27_frozen_rtl_global_route`)
     - 7e0b331 (frozen RTL), flow of 7c0ba23
     - global route; detailed route stopped unfinished in its third pass
     - 0.0 (global route)
     - 0.0
     - +9.4 ps (global route)
     - 0
     - not routed
     - 83,150 cells, 30.0% SLVT before the routed ECO; 10,734 flops
   * - Top of the frozen RTL from synthesis, global route on views of the lane's global route (:doc:`27_frozen_rtl_global_route`)
     - 7e0b331 (frozen RTL), flow of 7c0ba23
     - global route; detailed route not run
     - +12.1 (global route)
     - 0
     - +20.0 ps (global route)
     - 0
     - not routed
     - 30,108 cells, 13.6% SLVT; port registers within 33.5 ps of their mean at SS on the global routes
   * - Lane of the frozen RTL routed, ECO and final stages, sign-off's timing groups (:doc:`28_frozen_rtl_lane_routed`)
     - 7e0b331 (frozen RTL), flow of 7c0ba23
     - final stages; sign-off's timing groups only (slack fails)
     - -3.7 (SS, func and mbist)
     - -3.7
     - -9.7 ps (FF, 3 endpoints)
     - 0
     - 0 router violations; sign-off's DRC not run
     - 83,150 cells, 26.4% SLVT, utilization 55.1% (target 53%)
   * - Top of the frozen RTL, detailed route (:doc:`28_frozen_rtl_lane_routed`)
     - 7e0b331 (frozen RTL), flow of 7c0ba23
     - detailed route; ECO and final stages not run
     - +12.1 (global route)
     - 0
     - +20.0 ps (global route)
     - 0
     - 0 router violations
     - 30,108 cells before the ECO
   * - Lane of the frozen RTL built again, global route (:doc:`29_frozen_rtl_rebuilt`)
     - 7e0b331 (frozen RTL), flow of b2eaeba
     - global route; detailed route not run
     - -22.7 (global route)
     - not read
     - +0.8 ps (global route)
     - 0 (270 with 20% of M5 and M6 kept back)
     - not routed
     - 87,600 cells, 29.2% SLVT, 13,898 hold buffers
   * - Top of the frozen RTL built again, global route on views of the lane's tree stage (:doc:`29_frozen_rtl_rebuilt`)
     - 7e0b331 (frozen RTL), flow of 1caa6cc
     - global route; set aside
     - -49.0 (global route, ingest inputs into the lanes)
     - not read
     - +11.6 ps (global route)
     - 0
     - not routed
     - 28,937 cells
   * - Top of the frozen RTL built again, global route on views of the lane's global route (:doc:`29_frozen_rtl_rebuilt`)
     - 7e0b331 (frozen RTL), flow of b2eaeba
     - global route; detailed route not run
     - -30.0 (global route, u_control/idle_q[5])
     - not read
     - +12.8 ps (global route)
     - 0
     - not routed
     - 29,913 cells, 13.8% SLVT
   * - Lane of the frozen RTL, ``make signoff`` from a clean checkout (:doc:`30_clean_checkout_signoff`)
     - 22c1438 (RTL of 7e0b331, flow of b2eaeba)
     - final stages and sign-off; nothing later read
     - -2.3 (SS, func and mbist, one endpoint)
     - -2.3
     - -8.5 ps (FF, func, 3 endpoints, 11.0 ps in all)
     - not read
     - no failing item named
     - not read
   * - Lane of the frozen RTL built again at the default 6 threads, global route (:doc:`30_clean_checkout_signoff`)
     - e3c5933 (RTL of 7e0b331, flow of b2eaeba)
     - global route
     - -29.4 (global route, u_walker/kind_q[2] into a clock gate's enable)
     - not read
     - -4.0 ps (global route, ing_valid); scan inputs 10.4 to 70.2 ps
     - 0
     - not routed
     - 88,849 cells
   * - Lane of the frozen RTL built again at 6 threads, routed and ECO here (:doc:`30_clean_checkout_signoff`)
     - 22661eb (RTL of 7e0b331, flow of b2eaeba)
     - final stages; sign-off's parasitics, slack and electrical groups
     - +3.1 (sign-off, SS)
     - 0
     - -0.8 ps (FF, func, mbist and shift, scan_in[6])
     - 0
     - 0 router violations
     - 84,874 cells
   * - Lane of the frozen RTL, ``make signoff`` from a clean checkout, 12 threads (:doc:`31_input_hold_margin`)
     - a5dde37 (RTL of 7e0b331), global route
     - global route
     - -1.1 (global route, ingest data inputs)
     - not read
     - -1.4 ps (global route, ing_valid); scan inputs 39.2 to 93.4 ps
     - 0
     - not routed
     - 85,778 cells
   * - The same lane routed, ECO of 6ca5c97 (:doc:`31_input_hold_margin`)
     - a5dde37 to 4ffd05d (RTL of 7e0b331)
     - sign-off, stopped after the clocks group
     - +5.1 (ECO's reading)
     - 0
     - +1.1 ps (ECO's reading); slack group passes
     - 0
     - 0 router violations; clock slew 60.888 ps at TT against 60
     - 81,803 cells
   * - The same lane, ECO of 5a17b8d, lane sign-off (:doc:`31_input_hold_margin`)
     - 5a17b8d (RTL of 7e0b331)
     - lane sign-off: all groups pass but ir
     - +3.3 (sign-off, SS)
     - 0
     - +2.5 ps (sign-off, FF)
     - 0
     - DRC and LVS pass; IR drop 0.537% of VDD against 0.5%
     - 81,803 cells, 11,285 um2, 54.8%, 27.0% SLVT
   * - Top of the frozen RTL on the views of the lane of runs 30, global route (:doc:`31_input_hold_margin`)
     - a5dde37 (RTL of 7e0b331)
     - global route; detailed route stopped
     - +11.7 (global route)
     - 0
     - +20.1 ps (global route)
     - 0
     - not routed
     - 29,558 cells, 13.8% SLVT
