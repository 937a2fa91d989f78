name,figure,value
bir_slice-base,bench_answer_latency,8
bir_slice-base,bench_lookups_per_cycle,4.22
bir_slice-base,bench_retry_share,0.00194
bir_slice-base,cell_area_um2,15755.4
bir_slice-base,core_area_um2,41596.9
bir_slice-base,die_area_um2,42500.7
bir_slice-base,excepted_endpoints,262
bir_slice-base,exceptions,18
bir_slice-base,hold_slack_ns,-0.061519
bir_slice-base,max_delays_ns,13.5
bir_slice-base,period_ns,1
bir_slice-base,power_mw,86.3012
bir_slice-base,setup_slack_ns,-0.046994
bir_slice-base,synth_cells,93987
bir_slice-base,timed_endpoints,72961
bir_slice-base,wire_length_um,1.29646e+06
