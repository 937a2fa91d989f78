name,figure,value
bir_slice-base,bench_answer_latency,8
bir_slice-base,bench_lookups_per_cycle,4.22
bir_slice-base,bench_retry_share,0.00194
bir_slice-base,cell_area_um2,15787.4
bir_slice-base,core_area_um2,41206.6
bir_slice-base,die_area_um2,42106.3
bir_slice-base,excepted_endpoints,262
bir_slice-base,exceptions,18
bir_slice-base,hold_slack_ns,-0.138228
bir_slice-base,max_delays_ns,13.5
bir_slice-base,period_ns,1
bir_slice-base,power_mw,86.4198
bir_slice-base,setup_slack_ns,-0.190239
bir_slice-base,synth_cells,94506
bir_slice-base,timed_endpoints,72929
bir_slice-base,wire_length_um,1.32073e+06
