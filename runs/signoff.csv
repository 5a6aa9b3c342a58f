name,figure,value
isq,bench_cycles,2038
isq,bench_gops,3.401
isq,bench_issue_latency,7
isq,bench_kill_latency,2
isq,cell_area_um2,22428.4
isq,core_area_um2,46827.7
isq,die_area_um2,48753.7
isq,excepted_endpoints,2704
isq,exceptions,21
isq,hold_slack_ns,-0.065172
isq,max_delays_ns,1.176
isq,period_ns,1.176
isq,power_mw,207.7
isq,setup_slack_ns,-3.42334
isq,synth_cells,154362
isq,timed_endpoints,64098
isq,wire_length_um,2.50471e+06
