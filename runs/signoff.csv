name,figure,value
bir_slice-base,bench_answer_latency,8
bir_slice-base,bench_lookups_per_cycle,4.178
bir_slice-base,bench_retry_share,0.00432
bir_slice-base,cell_area_um2,15901.8
bir_slice-base,core_area_um2,41596.9
bir_slice-base,die_area_um2,42500.7
bir_slice-base,excepted_endpoints,256
bir_slice-base,exceptions,16
bir_slice-base,hold_slack_ns,0.000825
bir_slice-base,max_delays_ns,11
bir_slice-base,period_ns,1
bir_slice-base,power_mw,86.3106
bir_slice-base,setup_slack_ns,0.006111
bir_slice-base,synth_cells,94255
bir_slice-base,timed_endpoints,72957
bir_slice-base,wire_length_um,1.26348e+06
bir_slice-blk,bench_answer_latency,8
bir_slice-blk,bench_lookups_per_cycle,4.244
bir_slice-blk,bench_retry_share,0.00553
bir_slice-blk,cell_area_um2,16554.4
bir_slice-blk,core_area_um2,41596.9
bir_slice-blk,die_area_um2,42500.7
bir_slice-blk,excepted_endpoints,256
bir_slice-blk,exceptions,16
bir_slice-blk,hold_slack_ns,0.002171
bir_slice-blk,max_delays_ns,11
bir_slice-blk,period_ns,1
bir_slice-blk,power_mw,87.0678
bir_slice-blk,setup_slack_ns,-0.045923
bir_slice-blk,synth_cells,100883
bir_slice-blk,timed_endpoints,75165
bir_slice-blk,wire_length_um,1.30414e+06
