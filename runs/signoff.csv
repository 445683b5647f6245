name,figure,value
llc_bank,bench_hit_latency_cycles,10
llc_bank,bench_request_gbps,54.422
llc_bank,bench_response_gbps,54.422
llc_bank,cell_area_um2,12533.7
llc_bank,core_area_um2,52904.6
llc_bank,die_area_um2,53932.5
llc_bank,excepted_endpoints,0
llc_bank,exceptions,4
llc_bank,hold_slack_ns,-0.05325
llc_bank,period_ns,1.176
llc_bank,power_mw,58.4138
llc_bank,setup_slack_ns,-0.265932
llc_bank,synth_cells,68019
llc_bank,timed_endpoints,68230
llc_bank,wire_length_um,1.19317e+06
