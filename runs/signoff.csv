name,figure,value
isq,bench_cycles,2038
isq,bench_gops,3.401
isq,bench_issue_latency,7
isq,bench_kill_latency,2
isq,cell_area_um2,22142.9
isq,core_area_um2,47133.8
isq,die_area_um2,49067.2
isq,excepted_endpoints,2704
isq,exceptions,21
isq,hold_slack_ns,-0.082297
isq,max_delays_ns,1.176
isq,period_ns,1.176
isq,power_mw,206.887
isq,setup_slack_ns,-3.35684
isq,synth_cells,152873
isq,timed_endpoints,67906
isq,wire_length_um,2.21684e+06
