name,figure,value
moraine_fmt,bench_bm_rd_cycles_per_sector,512
moraine_fmt,bench_bm_wr_cycles_per_sector,515
moraine_fmt,bench_nrz_cycles_per_sector,2058
moraine_fmt,bench_nrz_rx_holdoff_ns,4550
moraine_fmt,bench_verdict_latency_ns,114
moraine_fmt,cell_area_um2,719528
moraine_fmt,core_area_um2,3.46674e+06
moraine_fmt,die_area_um2,3.5705e+06
moraine_fmt,excepted_endpoints,3008
moraine_fmt,exceptions,14
moraine_fmt,hold_slack_ns,0.082527
moraine_fmt,max_delays_ns,25
moraine_fmt,period_ns,8.51
moraine_fmt,power_mw,19.5278
moraine_fmt,setup_slack_ns,0.469924
moraine_fmt,synth_cells,23771
moraine_fmt,timed_endpoints,32593
moraine_fmt,wire_length_um,2.78751e+06
