name,figure,value
ofec_gearbox,bench_coded_bits_per_cycle,1024
ofec_gearbox,bench_payload_latency_cycles,12
ofec_gearbox,cell_area_um2,4040.22
ofec_gearbox,core_area_um2,7073.4
ofec_gearbox,die_area_um2,7539.93
ofec_gearbox,excepted_endpoints,0
ofec_gearbox,exceptions,2
ofec_gearbox,hold_slack_ns,0.007646
ofec_gearbox,period_ns,0.941
ofec_gearbox,power_mw,18.6856
ofec_gearbox,setup_slack_ns,0.051207
ofec_gearbox,synth_cells,18385
ofec_gearbox,timed_endpoints,25676
ofec_gearbox,wire_length_um,220598
ofec_gearbox_1200,bench_coded_bits_per_cycle,1024
ofec_gearbox_1200,bench_payload_latency_cycles,12
ofec_gearbox_1200,cell_area_um2,4217.51
ofec_gearbox_1200,core_area_um2,7303.68
ofec_gearbox_1200,die_area_um2,7779.51
ofec_gearbox_1200,excepted_endpoints,0
ofec_gearbox_1200,exceptions,2
ofec_gearbox_1200,hold_slack_ns,0.006112
ofec_gearbox_1200,period_ns,0.833
ofec_gearbox_1200,power_mw,22.2649
ofec_gearbox_1200,setup_slack_ns,0.029269
ofec_gearbox_1200,synth_cells,18866
ofec_gearbox_1200,timed_endpoints,26852
ofec_gearbox_1200,wire_length_um,224409
ofec_gearbox_spares,bench_coded_bits_per_cycle,1024
ofec_gearbox_spares,bench_payload_latency_cycles,12
ofec_gearbox_spares,cell_area_um2,4097.78
ofec_gearbox_spares,core_area_um2,7073.4
ofec_gearbox_spares,die_area_um2,7539.93
ofec_gearbox_spares,excepted_endpoints,0
ofec_gearbox_spares,exceptions,2
ofec_gearbox_spares,hold_slack_ns,0.007558
ofec_gearbox_spares,period_ns,0.941
ofec_gearbox_spares,power_mw,18.6881
ofec_gearbox_spares,setup_slack_ns,0.051468
ofec_gearbox_spares,synth_cells,18385
ofec_gearbox_spares,timed_endpoints,25676
ofec_gearbox_spares,wire_length_um,221084
ofec_lane,bench_coded_bits_per_cycle,1024
ofec_lane,bench_payload_latency_cycles,12
ofec_lane,cell_area_um2,1294.02
ofec_lane,core_area_um2,4301.39
ofec_lane,die_area_um2,4655.95
ofec_lane,excepted_endpoints,0
ofec_lane,exceptions,2
ofec_lane,hold_slack_ns,0.005616
ofec_lane,period_ns,0.941
ofec_lane,power_mw,31.7096
ofec_lane,setup_slack_ns,0.020255
ofec_lane,synth_cells,6088
ofec_lane,timed_endpoints,8616
ofec_lane,wire_length_um,69965.1
ofec_lane_1200,bench_coded_bits_per_cycle,1024
ofec_lane_1200,bench_payload_latency_cycles,12
ofec_lane_1200,cell_area_um2,1387.35
ofec_lane_1200,core_area_um2,4336.15
ofec_lane_1200,die_area_um2,4692.11
ofec_lane_1200,excepted_endpoints,0
ofec_lane_1200,exceptions,2
ofec_lane_1200,hold_slack_ns,0.00839
ofec_lane_1200,period_ns,0.833
ofec_lane_1200,power_mw,36.0727
ofec_lane_1200,setup_slack_ns,0.004079
ofec_lane_1200,synth_cells,6197
ofec_lane_1200,timed_endpoints,8872
ofec_lane_1200,wire_length_um,71793.3
ofec_lane_spares,bench_coded_bits_per_cycle,1024
ofec_lane_spares,bench_payload_latency_cycles,12
ofec_lane_spares,cell_area_um2,1314.58
ofec_lane_spares,core_area_um2,4301.39
ofec_lane_spares,die_area_um2,4655.95
ofec_lane_spares,excepted_endpoints,0
ofec_lane_spares,exceptions,2
ofec_lane_spares,hold_slack_ns,0.005626
ofec_lane_spares,period_ns,0.941
ofec_lane_spares,power_mw,31.7103
ofec_lane_spares,setup_slack_ns,0.020193
ofec_lane_spares,synth_cells,6088
ofec_lane_spares,timed_endpoints,8616
ofec_lane_spares,wire_length_um,70093.6
ofec_top,bench_coded_bits_per_cycle,1024
ofec_top,bench_payload_latency_cycles,12
ofec_top,cell_area_um2,4678.61
ofec_top,core_area_um2,47177.6
ofec_top,die_area_um2,47177.6
ofec_top,excepted_endpoints,1168
ofec_top,exceptions,12
ofec_top,hold_slack_ns,0.004784
ofec_top,max_delays_ns,0.941
ofec_top,period_ns,0.941
ofec_top,power_mw,182.551
ofec_top,setup_slack_ns,0.021398
ofec_top,synth_cells,13068
ofec_top,timed_endpoints,30383
ofec_top,wire_length_um,656366
ofec_top_1200,bench_coded_bits_per_cycle,1024
ofec_top_1200,bench_payload_latency_cycles,12
ofec_top_1200,cell_area_um2,4774.44
ofec_top_1200,core_area_um2,47177.6
ofec_top_1200,die_area_um2,47177.6
ofec_top_1200,excepted_endpoints,1784
ofec_top_1200,exceptions,12
ofec_top_1200,hold_slack_ns,0.006181
ofec_top_1200,max_delays_ns,0.833
ofec_top_1200,period_ns,0.833
ofec_top_1200,power_mw,207.968
ofec_top_1200,setup_slack_ns,0.001178
ofec_top_1200,synth_cells,13208
ofec_top_1200,timed_endpoints,30487
ofec_top_1200,wire_length_um,651883
ofec_top_eco,bench_coded_bits_per_cycle,1024
ofec_top_eco,bench_payload_latency_cycles,12
ofec_top_eco,cell_area_um2,4689.69
ofec_top_eco,core_area_um2,47177.6
ofec_top_eco,die_area_um2,47177.6
ofec_top_eco,excepted_endpoints,1696
ofec_top_eco,exceptions,12
ofec_top_eco,hold_slack_ns,0.004784
ofec_top_eco,max_delays_ns,0.941
ofec_top_eco,period_ns,0.941
ofec_top_eco,power_mw,182.556
ofec_top_eco,setup_slack_ns,0.021398
ofec_top_eco,synth_cells,13118
ofec_top_eco,timed_endpoints,30383
ofec_top_eco,wire_length_um,658378
ofec_top_revision,bench_coded_bits_per_cycle,1024
ofec_top_revision,bench_payload_latency_cycles,12
ofec_top_revision,cell_area_um2,4765.75
ofec_top_revision,core_area_um2,47177.6
ofec_top_revision,die_area_um2,47177.6
ofec_top_revision,excepted_endpoints,1696
ofec_top_revision,exceptions,12
ofec_top_revision,hold_slack_ns,0.001842
ofec_top_revision,max_delays_ns,0.941
ofec_top_revision,period_ns,0.941
ofec_top_revision,power_mw,182.565
ofec_top_revision,setup_slack_ns,0.021391
ofec_top_revision,synth_cells,13117
ofec_top_revision,timed_endpoints,30387
ofec_top_revision,wire_length_um,659098
ofec_top_spares,bench_coded_bits_per_cycle,1024
ofec_top_spares,bench_payload_latency_cycles,12
ofec_top_spares,cell_area_um2,4765.75
ofec_top_spares,core_area_um2,47177.6
ofec_top_spares,die_area_um2,47177.6
ofec_top_spares,excepted_endpoints,1696
ofec_top_spares,exceptions,12
ofec_top_spares,hold_slack_ns,0.004784
ofec_top_spares,max_delays_ns,0.941
ofec_top_spares,period_ns,0.941
ofec_top_spares,power_mw,182.563
ofec_top_spares,setup_slack_ns,0.021391
ofec_top_spares,synth_cells,13118
ofec_top_spares,timed_endpoints,30383
ofec_top_spares,wire_length_um,658818
