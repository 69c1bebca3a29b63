name,figure,value
ofec_gearbox,bench_coded_bits_per_cycle,1024
ofec_gearbox,bench_payload_latency_cycles,12
ofec_gearbox,cell_area_um2,4001.61
ofec_gearbox,core_area_um2,7070.13
ofec_gearbox,die_area_um2,7549.82
ofec_gearbox,excepted_endpoints,0
ofec_gearbox,exceptions,2
ofec_gearbox,hold_slack_ns,0.004459
ofec_gearbox,period_ns,0.941
ofec_gearbox,power_mw,18.6371
ofec_gearbox,setup_slack_ns,0.012435
ofec_gearbox,synth_cells,18385
ofec_gearbox,timed_endpoints,25676
ofec_gearbox,wire_length_um,222697
ofec_lane,bench_coded_bits_per_cycle,1024
ofec_lane,bench_payload_latency_cycles,12
ofec_lane,cell_area_um2,1084.49
ofec_lane,core_area_um2,3897.23
ofec_lane,die_area_um2,4235.46
ofec_lane,excepted_endpoints,0
ofec_lane,exceptions,2
ofec_lane,hold_slack_ns,0.003781
ofec_lane,period_ns,0.941
ofec_lane,power_mw,30.5923
ofec_lane,setup_slack_ns,0.003361
ofec_lane,synth_cells,4907
ofec_lane,timed_endpoints,7080
ofec_lane,wire_length_um,69047.4
ofec_top,bench_coded_bits_per_cycle,1024
ofec_top,bench_payload_latency_cycles,12
ofec_top,cell_area_um2,4471.12
ofec_top,core_area_um2,45752.7
ofec_top,die_area_um2,45752.7
ofec_top,excepted_endpoints,1168
ofec_top,exceptions,12
ofec_top,hold_slack_ns,0.006219
ofec_top,max_delays_ns,0.941
ofec_top,period_ns,0.941
ofec_top,power_mw,175.867
ofec_top,setup_slack_ns,0.056738
ofec_top,synth_cells,13067
ofec_top,timed_endpoints,30383
ofec_top,wire_length_um,563972
