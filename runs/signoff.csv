name,figure,value
dir_bank,bench_acquire_latency_cycles,8
dir_bank,bench_pull_rate,1
dir_bank,bench_reply_rate,1
dir_bank,bench_request_rate,2
dir_bank,cell_area_um2,3748.2
dir_bank,core_area_um2,14086.8
dir_bank,die_area_um2,14604.3
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.014323
dir_bank,period_ns,1.111
dir_bank,power_mw,52.4
dir_bank,setup_slack_ns,0.021263
dir_bank,synth_cells,19969
dir_bank,timed_endpoints,24528
dir_bank,wire_length_um,176432
lenok_dir,bench_acquire_latency_cycles,8
lenok_dir,bench_pull_rate,1
lenok_dir,bench_reply_rate,1
lenok_dir,bench_request_rate,2
lenok_dir,cell_area_um2,8450.12
lenok_dir,core_area_um2,183962
lenok_dir,die_area_um2,185766
lenok_dir,excepted_endpoints,578
lenok_dir,exceptions,16
lenok_dir,hold_slack_ns,0.002248
lenok_dir,max_delays_ns,3.111
lenok_dir,period_ns,10
lenok_dir,power_mw,442.031
lenok_dir,setup_slack_ns,0.010242
lenok_dir,synth_cells,31988
lenok_dir,timed_endpoints,63756
lenok_dir,wire_length_um,1.09793e+06
