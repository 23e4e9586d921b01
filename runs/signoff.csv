name,figure,value
gnss_acq,bench_dump_cycles,15
gnss_acq,bench_host_read_cycles_per_pass,233
gnss_acq,bench_pass_cycles,2058
gnss_acq,cell_area_um2,1.43847e+06
gnss_acq,core_area_um2,3.44607e+06
gnss_acq,die_area_um2,3.55013e+06
gnss_acq,excepted_endpoints,352
gnss_acq,exceptions,10
gnss_acq,hold_slack_ns,0.066872
gnss_acq,max_delays_ns,6.666
gnss_acq,period_ns,6.666
gnss_acq,power_mw,28.0899
gnss_acq,setup_slack_ns,0.572629
gnss_acq,synth_cells,53060
gnss_acq,timed_endpoints,81363
gnss_acq,wire_length_um,6.00191e+06
