name,figure,value
rfd_lane,bench_cycles,1365
rfd_lane,bench_cycles_per_record,24.18
rfd_lane,bench_drain_latency_cycles,6
rfd_lane,bench_mbist_cycles,23079
rfd_lane,bench_rule_excess_cycles,0
rfd_lane,cell_area_um2,11284.6
rfd_lane,core_area_um2,31508.5
rfd_lane,die_area_um2,32408.9
rfd_lane,excepted_endpoints,32
rfd_lane,exceptions,3
rfd_lane,hold_slack_ns,0.002463
rfd_lane,period_ns,1
rfd_lane,power_mw,86.0204
rfd_lane,setup_slack_ns,0.003347
rfd_lane,synth_cells,71158
rfd_lane,timed_endpoints,79378
rfd_lane,wire_length_um,614672
rfd_top,bench_cycles,1366
rfd_top,bench_cycles_per_record,24.18
rfd_top,bench_drain_latency_cycles,6
rfd_top,bench_mbist_cycles,23079
rfd_top,bench_rule_excess_cycles,-1
rfd_top,cell_area_um2,3533.07
rfd_top,core_area_um2,246734
rfd_top,die_area_um2,249038
rfd_top,excepted_endpoints,224
rfd_top,exceptions,4
rfd_top,hold_slack_ns,0.008894
rfd_top,period_ns,1
rfd_top,power_mw,539.272
rfd_top,setup_slack_ns,0.008551
rfd_top,synth_cells,19228
rfd_top,timed_endpoints,22825
rfd_top,wire_length_um,544241
