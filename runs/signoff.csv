name,figure,value
rime_acq,bench_pass_cycles,20480
rime_acq,bench_report_latency,136
rime_acq,cell_area_um2,8717.21
rime_acq,core_area_um2,30450.2
rime_acq,die_area_um2,32619.7
rime_acq,die_aspect,2
rime_acq,excepted_endpoints,4218
rime_acq,exceptions,18
rime_acq,hold_slack_ns,0.013992
rime_acq,max_delays_ns,30.9775
rime_acq,period_ns,0.9775
rime_acq,power_mw,80.6584
rime_acq,setup_slack_ns,0.035372
rime_acq,synth_cells,47928
rime_acq,timed_endpoints,40746
rime_acq,wire_length_um,239768
