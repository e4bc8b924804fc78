name,figure,value
fetlar_qfp,bench_latency_cycles,16
fetlar_qfp,bench_throughput_gbps,214.5
fetlar_qfp,cell_area_um2,22573.7
fetlar_qfp,core_area_um2,63787.5
fetlar_qfp,die_area_um2,66001.8
fetlar_qfp,excepted_endpoints,306
fetlar_qfp,exceptions,14
fetlar_qfp,hold_slack_ns,0.002006
fetlar_qfp,max_delays_ns,11
fetlar_qfp,period_ns,1
fetlar_qfp,power_mw,141.261
fetlar_qfp,setup_slack_ns,-0.017467
fetlar_qfp,synth_cells,117641
fetlar_qfp,timed_endpoints,110567
fetlar_qfp,wire_length_um,1.62642e+06
