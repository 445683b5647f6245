name,figure,value
llc_bank,bench_hit_latency_cycles,10
llc_bank,bench_request_gbps,54.422
llc_bank,bench_response_gbps,54.422
llc_bank,cell_area_um2,12547.7
llc_bank,core_area_um2,55288.8
llc_bank,die_area_um2,56339
llc_bank,excepted_endpoints,0
llc_bank,exceptions,4
llc_bank,hold_slack_ns,-0.048376
llc_bank,period_ns,1.176
llc_bank,power_mw,72.3883
llc_bank,setup_slack_ns,-0.209681
llc_bank,synth_cells,68019
llc_bank,timed_endpoints,68230
llc_bank,wire_length_um,1.19317e+06
