name,figure,value
isq,bench_cycles,2038
isq,bench_gops,3.401
isq,bench_issue_latency,7
isq,bench_kill_latency,2
isq,cell_area_um2,22346.4
isq,core_area_um2,45878.7
isq,die_area_um2,47786
isq,excepted_endpoints,2700
isq,exceptions,21
isq,hold_slack_ns,-0.076531
isq,max_delays_ns,1.176
isq,period_ns,1.176
isq,power_mw,205.196
isq,setup_slack_ns,-0.71114
isq,synth_cells,154982
isq,timed_endpoints,66594
isq,wire_length_um,2.09562e+06
