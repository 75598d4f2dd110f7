name,figure,value
moraine_fmt,bench_bc_full_cycles,1672
moraine_fmt,bench_bm_rd_cycles_per_sector,512
moraine_fmt,bench_bm_wr_cycles_per_sector,515
moraine_fmt,bench_hazard_stall_cycles,715
moraine_fmt,bench_nrz_cycles_per_sector,2058
moraine_fmt,bench_nrz_rx_holdoff_ns,4113
moraine_fmt,bench_verdict_latency_ns,110
moraine_fmt,cell_area_um2,786876
moraine_fmt,core_area_um2,3.46674e+06
moraine_fmt,die_area_um2,3.5705e+06
moraine_fmt,excepted_endpoints,3186
moraine_fmt,exceptions,14
moraine_fmt,hold_slack_ns,0.100612
moraine_fmt,max_delays_ns,25
moraine_fmt,period_ns,7.692
moraine_fmt,power_mw,20.048
moraine_fmt,setup_slack_ns,0.277637
moraine_fmt,synth_cells,23279
moraine_fmt,timed_endpoints,36744
moraine_fmt,wire_length_um,2.98684e+06
moraine_fmt_revision3,bench_bc_full_cycles,1672
moraine_fmt_revision3,bench_bm_rd_cycles_per_sector,512
moraine_fmt_revision3,bench_bm_wr_cycles_per_sector,515
moraine_fmt_revision3,bench_hazard_stall_cycles,715
moraine_fmt_revision3,bench_nrz_cycles_per_sector,2058
moraine_fmt_revision3,bench_nrz_rx_holdoff_ns,4113
moraine_fmt_revision3,bench_verdict_latency_ns,110
moraine_fmt_revision3,cell_area_um2,781480
moraine_fmt_revision3,core_area_um2,3.46674e+06
moraine_fmt_revision3,die_area_um2,3.5705e+06
moraine_fmt_revision3,excepted_endpoints,3142
moraine_fmt_revision3,exceptions,14
moraine_fmt_revision3,hold_slack_ns,0.103426
moraine_fmt_revision3,max_delays_ns,25
moraine_fmt_revision3,period_ns,7.692
moraine_fmt_revision3,power_mw,20.0747
moraine_fmt_revision3,setup_slack_ns,0.402777
moraine_fmt_revision3,synth_cells,23179
moraine_fmt_revision3,timed_endpoints,36622
moraine_fmt_revision3,wire_length_um,3.00237e+06
