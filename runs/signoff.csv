name,figure,value
rfd_lane,bench_cycles,1366
rfd_lane,bench_cycles_per_record,24.18
rfd_lane,bench_drain_latency_cycles,6
rfd_lane,bench_mbist_cycles,23079
rfd_lane,bench_rule_excess_cycles,-1
rfd_lane,cell_area_um2,10791.9
rfd_lane,core_area_um2,31508.5
rfd_lane,die_area_um2,32408.9
rfd_lane,excepted_endpoints,32
rfd_lane,exceptions,4
rfd_lane,hold_slack_ns,0.001
rfd_lane,period_ns,1
rfd_lane,power_mw,87.398
rfd_lane,setup_slack_ns,0.005899
rfd_lane,synth_cells,69506
rfd_lane,timed_endpoints,64258
rfd_lane,wire_length_um,612118
