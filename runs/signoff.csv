name,figure,value
vdec_engine,bench_bits_per_cycle,4
vdec_engine,bench_cycles,4381
vdec_engine,bench_max_latency_cycles,1054
vdec_engine,cell_area_um2,4966.31
vdec_engine,core_area_um2,14739.1
vdec_engine,die_area_um2,15304.9
vdec_engine,excepted_endpoints,0
vdec_engine,exceptions,1
vdec_engine,hold_slack_ns,0.010404
vdec_engine,period_ns,1.111
vdec_engine,power_mw,25.5047
vdec_engine,setup_slack_ns,0.050609
vdec_engine,synth_cells,31589
vdec_engine,timed_endpoints,20994
vdec_engine,wire_length_um,213571
vdec_engine_1ghz,bench_bits_per_cycle,4
vdec_engine_1ghz,bench_cycles,4381
vdec_engine_1ghz,bench_max_latency_cycles,1054
vdec_engine_1ghz,cell_area_um2,4962.62
vdec_engine_1ghz,core_area_um2,14739.1
vdec_engine_1ghz,die_area_um2,15304.9
vdec_engine_1ghz,excepted_endpoints,0
vdec_engine_1ghz,exceptions,1
vdec_engine_1ghz,hold_slack_ns,0.009609
vdec_engine_1ghz,period_ns,1
vdec_engine_1ghz,power_mw,28.1502
vdec_engine_1ghz,setup_slack_ns,0.013287
vdec_engine_1ghz,synth_cells,30959
vdec_engine_1ghz,timed_endpoints,20994
vdec_engine_1ghz,wire_length_um,228408
vdec_top,bench_bits_per_cycle,4
vdec_top,bench_cycles,4381
vdec_top,bench_max_latency_cycles,1054
vdec_top,cell_area_um2,3369.92
vdec_top,core_area_um2,74080.4
vdec_top,die_area_um2,75353.2
vdec_top,excepted_endpoints,1554
vdec_top,exceptions,9
vdec_top,hold_slack_ns,0.011045
vdec_top,max_delays_ns,1.111
vdec_top,period_ns,1.111
vdec_top,power_mw,114.721
vdec_top,setup_slack_ns,0.067101
vdec_top,synth_cells,17494
vdec_top,timed_endpoints,16555
vdec_top,wire_length_um,267534
vdec_top_1ghz,bench_bits_per_cycle,4
vdec_top_1ghz,bench_cycles,4381
vdec_top_1ghz,bench_max_latency_cycles,1054
vdec_top_1ghz,cell_area_um2,3382.84
vdec_top_1ghz,core_area_um2,74080.4
vdec_top_1ghz,die_area_um2,75353.2
vdec_top_1ghz,excepted_endpoints,1554
vdec_top_1ghz,exceptions,9
vdec_top_1ghz,hold_slack_ns,0.008024
vdec_top_1ghz,max_delays_ns,1
vdec_top_1ghz,period_ns,1
vdec_top_1ghz,power_mw,126.757
vdec_top_1ghz,setup_slack_ns,0.033115
vdec_top_1ghz,synth_cells,17443
vdec_top_1ghz,timed_endpoints,16555
vdec_top_1ghz,wire_length_um,263946
vdec_top_eco1,bench_bits_per_cycle,4
vdec_top_eco1,bench_cycles,4381
vdec_top_eco1,bench_max_latency_cycles,1054
vdec_top_eco1,cell_area_um2,3467.3
vdec_top_eco1,core_area_um2,74080.4
vdec_top_eco1,die_area_um2,75353.2
vdec_top_eco1,excepted_endpoints,1606
vdec_top_eco1,exceptions,9
vdec_top_eco1,hold_slack_ns,0.012328
vdec_top_eco1,max_delays_ns,1.111
vdec_top_eco1,period_ns,1.111
vdec_top_eco1,power_mw,187.472
vdec_top_eco1,setup_slack_ns,0.092809
vdec_top_eco1,synth_cells,17326
vdec_top_eco1,timed_endpoints,16513
vdec_top_eco1,wire_length_um,281508
vdec_top_eco2,bench_bits_per_cycle,4
vdec_top_eco2,bench_cycles,4381
vdec_top_eco2,bench_max_latency_cycles,1054
vdec_top_eco2,cell_area_um2,3465.3
vdec_top_eco2,core_area_um2,74080.4
vdec_top_eco2,die_area_um2,75353.2
vdec_top_eco2,excepted_endpoints,1554
vdec_top_eco2,exceptions,9
vdec_top_eco2,hold_slack_ns,0.010668
vdec_top_eco2,max_delays_ns,1.111
vdec_top_eco2,period_ns,1.111
vdec_top_eco2,power_mw,186.187
vdec_top_eco2,setup_slack_ns,0.130391
vdec_top_eco2,synth_cells,17291
vdec_top_eco2,timed_endpoints,16547
vdec_top_eco2,wire_length_um,287615
