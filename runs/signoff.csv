name,figure,value
bp_view_engine,bench_latency_cycles,27
bp_view_engine,bench_peak_end_ns,17134
bp_view_engine,bench_peak_start_ns,9829.83
bp_view_engine,bench_ve0_load_end_ns,11650.5
bp_view_engine,bench_ve0_load_start_ns,9829.83
bp_view_engine,bench_workload_cycles,32794
bp_view_engine,cell_area_um2,298768
bp_view_engine,core_area_um2,934697
bp_view_engine,die_area_um2,951408
bp_view_engine,excepted_endpoints,150
bp_view_engine,exceptions,4
bp_view_engine,hold_slack_ns,0.034468
bp_view_engine,max_delays_ns,2.856
bp_view_engine,period_ns,7.14
bp_view_engine,power_mw,42.5131
bp_view_engine,setup_slack_ns,0.292044
bp_view_engine,synth_cells,17923
bp_view_engine,timed_endpoints,10848
bp_view_engine,wire_length_um,867344
monetite_bp,bench_latency_cycles,27
monetite_bp,bench_peak_end_ns,17134
monetite_bp,bench_peak_start_ns,9829.83
monetite_bp,bench_ve0_load_end_ns,11650.5
monetite_bp,bench_ve0_load_start_ns,9829.83
monetite_bp,bench_workload_cycles,32794
monetite_bp,cell_area_um2,509135
monetite_bp,core_area_um2,7.3977e+06
monetite_bp,die_area_um2,7.44412e+06
monetite_bp,excepted_endpoints,2310
monetite_bp,exceptions,16
monetite_bp,hold_slack_ns,0.021061
monetite_bp,max_delays_ns,21.42
monetite_bp,period_ns,7.14
monetite_bp,power_mw,209.406
monetite_bp,setup_slack_ns,0.200574
monetite_bp,synth_cells,11845
monetite_bp,timed_endpoints,32960
monetite_bp,wire_length_um,1.94522e+06
