name,figure,value
bosten_wfm,bench_epochs_in_flight,8
bosten_wfm,bench_idle_end_ns,1839.6
bosten_wfm,bench_idle_start_ns,339.6
bosten_wfm,bench_release_interval_ns,13.6568
bosten_wfm,bench_write_cycles_per_write,1
bosten_wfm,bench_write_latency_full_ns,12.323
bosten_wfm,cell_area_um2,4605.28
bosten_wfm,core_area_um2,34826.1
bosten_wfm,die_area_um2,35488.1
bosten_wfm,excepted_endpoints,2424
bosten_wfm,exceptions,14
bosten_wfm,hold_slack_ns,0.001933
bosten_wfm,max_delays_ns,0.9
bosten_wfm,multicycles,3
bosten_wfm,period_ns,0.9434
bosten_wfm,power_mw,320.352
bosten_wfm,release_loop_ratio,0.85355
bosten_wfm,setup_slack_ns,0.017062
bosten_wfm,synth_cells,22990
bosten_wfm,timed_endpoints,47814
bosten_wfm,wire_length_um,277828
wfm_channel,bench_epochs_in_flight,8
wfm_channel,bench_idle_end_ns,1839.6
wfm_channel,bench_idle_start_ns,339.6
wfm_channel,bench_release_interval_ns,13.6568
wfm_channel,bench_write_cycles_per_write,1
wfm_channel,bench_write_latency_full_ns,12.323
wfm_channel,cell_area_um2,1636.14
wfm_channel,core_area_um2,5035.13
wfm_channel,die_area_um2,5393.68
wfm_channel,excepted_endpoints,212
wfm_channel,exceptions,16
wfm_channel,hold_slack_ns,0.012397
wfm_channel,max_delays_ns,0.9
wfm_channel,period_ns,0.9434
wfm_channel,power_mw,51.7947
wfm_channel,setup_slack_ns,0.030186
wfm_channel,synth_cells,8010
wfm_channel,timed_endpoints,13577
wfm_channel,wire_length_um,76177.8
