name,figure,value
ceg_stream,bench_codeword_cycles,20.02
ceg_stream,bench_injection_cycles,3485
ceg_stream,bench_injection_from_ns,26624.7
ceg_stream,bench_injection_to_ns,29904
ceg_stream,cell_area_um2,5584.9
ceg_stream,core_area_um2,12658.7
ceg_stream,die_area_um2,13364.1
ceg_stream,excepted_endpoints,0
ceg_stream,exceptions,2
ceg_stream,hold_slack_ns,0.004598
ceg_stream,period_ns,0.941
ceg_stream,power_mw,52.5472
ceg_stream,setup_slack_ns,0.045197
ceg_stream,synth_cells,31341
ceg_stream,timed_endpoints,31790
ceg_stream,wire_length_um,302955
ceg_stream_eco,bench_codeword_cycles,20.02
ceg_stream_eco,bench_injection_cycles,3485
ceg_stream_eco,bench_injection_from_ns,26624.7
ceg_stream_eco,bench_injection_to_ns,29904
ceg_stream_eco,cell_area_um2,5631.42
ceg_stream_eco,core_area_um2,12658.7
ceg_stream_eco,die_area_um2,13364.1
ceg_stream_eco,eco_touched_cells,507
ceg_stream_eco,excepted_endpoints,0
ceg_stream_eco,exceptions,2
ceg_stream_eco,hold_slack_ns,0.0064
ceg_stream_eco,period_ns,0.941
ceg_stream_eco,power_mw,52.726
ceg_stream_eco,setup_slack_ns,0.044086
ceg_stream_eco,synth_cells,31791
ceg_stream_eco,timed_endpoints,31826
ceg_stream_eco,wire_length_um,306063
ceg_stream_lp,bench_codeword_cycles,20.02
ceg_stream_lp,bench_injection_cycles,3485
ceg_stream_lp,bench_injection_from_ns,26624.7
ceg_stream_lp,bench_injection_to_ns,29904
ceg_stream_lp,cell_area_um2,5428.89
ceg_stream_lp,core_area_um2,12658.7
ceg_stream_lp,die_area_um2,13364.1
ceg_stream_lp,excepted_endpoints,0
ceg_stream_lp,exceptions,2
ceg_stream_lp,hold_slack_ns,0.005399
ceg_stream_lp,period_ns,0.941
ceg_stream_lp,power_mw,37.2562
ceg_stream_lp,setup_slack_ns,0.034735
ceg_stream_lp,synth_cells,31792
ceg_stream_lp,timed_endpoints,31840
ceg_stream_lp,wire_length_um,297472
pemba_ceg,bench_codeword_cycles,20.02
pemba_ceg,bench_injection_cycles,3485
pemba_ceg,bench_injection_from_ns,26624.7
pemba_ceg,bench_injection_to_ns,29904
pemba_ceg,cell_area_um2,2681.04
pemba_ceg,core_area_um2,69646.8
pemba_ceg,die_area_um2,69836.6
pemba_ceg,excepted_endpoints,352
pemba_ceg,exceptions,10
pemba_ceg,hold_slack_ns,0.01048
pemba_ceg,max_delays_ns,0.941
pemba_ceg,period_ns,0.941
pemba_ceg,power_mw,232.288
pemba_ceg,setup_slack_ns,0.08869
pemba_ceg,synth_cells,10323
pemba_ceg,timed_endpoints,24882
pemba_ceg,wire_length_um,318206
pemba_ceg_eco,bench_codeword_cycles,20.02
pemba_ceg_eco,bench_injection_cycles,3485
pemba_ceg_eco,bench_injection_from_ns,26624.7
pemba_ceg_eco,bench_injection_to_ns,29904
pemba_ceg_eco,cell_area_um2,2792.96
pemba_ceg_eco,core_area_um2,69646.8
pemba_ceg_eco,die_area_um2,69836.6
pemba_ceg_eco,excepted_endpoints,348
pemba_ceg_eco,exceptions,8
pemba_ceg_eco,hold_slack_ns,0.011968
pemba_ceg_eco,max_delays_ns,0.941
pemba_ceg_eco,period_ns,0.941
pemba_ceg_eco,power_mw,232.53
pemba_ceg_eco,setup_slack_ns,0.096577
pemba_ceg_eco,synth_cells,10467
pemba_ceg_eco,timed_endpoints,24878
pemba_ceg_eco,wire_length_um,279433
pemba_ceg_lp,bench_codeword_cycles,20.02
pemba_ceg_lp,bench_injection_cycles,3485
pemba_ceg_lp,bench_injection_from_ns,26624.7
pemba_ceg_lp,bench_injection_to_ns,29904
pemba_ceg_lp,cell_area_um2,2584.52
pemba_ceg_lp,core_area_um2,69646.8
pemba_ceg_lp,die_area_um2,69836.6
pemba_ceg_lp,excepted_endpoints,348
pemba_ceg_lp,exceptions,8
pemba_ceg_lp,hold_slack_ns,0.003228
pemba_ceg_lp,max_delays_ns,0.941
pemba_ceg_lp,period_ns,0.941
pemba_ceg_lp,power_mw,168.634
pemba_ceg_lp,setup_slack_ns,0.086927
pemba_ceg_lp,spine_power_mw,19.609
pemba_ceg_lp,synth_cells,10467
pemba_ceg_lp,timed_endpoints,24878
pemba_ceg_lp,wire_length_um,316703
