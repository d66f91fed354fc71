name,figure,value
vfe,bench_crossing_latency,2
vfe,bench_cycles_per_point,80
vfe,bench_drain_cycles,1792
vfe,bench_lanes,32
vfe,bench_latency_max,106
vfe,bench_latency_min,106
vfe,cell_area_um2,6929.58
vfe,core_area_um2,29341.2
vfe,die_area_um2,30254.5
vfe,excepted_endpoints,0
vfe,exceptions,2
vfe,hold_slack_ns,0.004286
vfe,latency_over_rate,26
vfe,latency_spread,0
vfe,period_ns,0.9375
vfe,point_rate,2560
vfe,power_mw,66.4337
vfe,setup_slack_ns,0.037584
vfe,synth_cells,37452
vfe,timed_endpoints,42473
vfe,wire_length_um,444369
vfe_1200,bench_crossing_latency,2
vfe_1200,bench_cycles_per_point,80
vfe_1200,bench_drain_cycles,1792
vfe_1200,bench_lanes,32
vfe_1200,bench_latency_max,106
vfe_1200,bench_latency_min,106
vfe_1200,bench_shape_drops,0
vfe_1200,cell_area_um2,7045.06
vfe_1200,core_area_um2,29341.2
vfe_1200,die_area_um2,30254.5
vfe_1200,excepted_endpoints,0
vfe_1200,exceptions,2
vfe_1200,grade_latency_spread,0
vfe_1200,hold_slack_ns,0.003658
vfe_1200,latency_over_rate,26
vfe_1200,latency_spread,0
vfe_1200,period_ns,0.8333
vfe_1200,point_rate,2560
vfe_1200,power_mw,72.4937
vfe_1200,setup_slack_ns,0.025787
vfe_1200,synth_cells,38068
vfe_1200,timed_endpoints,42465
vfe_1200,wire_length_um,448968
vfe_compact,bench_crossing_latency,2
vfe_compact,bench_cycles_per_point,80
vfe_compact,bench_drain_cycles,1792
vfe_compact,bench_lanes,32
vfe_compact,bench_latency_max,106
vfe_compact,bench_latency_min,106
vfe_compact,bench_shape_drops,0
vfe_compact,cell_area_um2,6929.38
vfe_compact,compact_latency_spread,0
vfe_compact,core_area_um2,23950.3
vfe_compact,die_area_um2,24776.1
vfe_compact,excepted_endpoints,0
vfe_compact,exceptions,2
vfe_compact,hold_slack_ns,0.004734
vfe_compact,latency_over_rate,26
vfe_compact,latency_spread,0
vfe_compact,period_ns,0.9375
vfe_compact,point_rate,2560
vfe_compact,power_mw,66.5615
vfe_compact,setup_slack_ns,0.042908
vfe_compact,synth_cells,36848
vfe_compact,timed_endpoints,42469
vfe_compact,wire_length_um,411689
vfe_eco,bench_crossing_latency,2
vfe_eco,bench_cycles_per_point,80
vfe_eco,bench_drain_cycles,1792
vfe_eco,bench_lanes,32
vfe_eco,bench_latency_max,106
vfe_eco,bench_latency_min,106
vfe_eco,bench_shape_drops,0
vfe_eco,cell_area_um2,6934.87
vfe_eco,core_area_um2,29341.2
vfe_eco,die_area_um2,30254.5
vfe_eco,eco_latency_spread,0
vfe_eco,excepted_endpoints,0
vfe_eco,exceptions,2
vfe_eco,hold_slack_ns,0.00447
vfe_eco,latency_over_rate,26
vfe_eco,latency_spread,0
vfe_eco,period_ns,0.9375
vfe_eco,point_rate,2560
vfe_eco,power_mw,66.4346
vfe_eco,setup_slack_ns,0.037584
vfe_eco,synth_cells,36848
vfe_eco,timed_endpoints,42473
vfe_eco,wire_length_um,445087
vfe_lp,bench_crossing_latency,2
vfe_lp,bench_cycles_per_point,80
vfe_lp,bench_drain_cycles,1792
vfe_lp,bench_drops_reads,3217
vfe_lp,bench_lanes,32
vfe_lp,bench_latency_max,106
vfe_lp,bench_latency_min,106
vfe_lp,bench_shape_drops,0
vfe_lp,cell_area_um2,7085.75
vfe_lp,core_area_um2,23950.3
vfe_lp,die_area_um2,24776.1
vfe_lp,excepted_endpoints,0
vfe_lp,exceptions,2
vfe_lp,hold_slack_ns,0.002912
vfe_lp,latency_over_rate,26
vfe_lp,latency_spread,0
vfe_lp,lp_latency_spread,0
vfe_lp,period_ns,0.9375
vfe_lp,point_rate,2560
vfe_lp,power_mw,44.3768
vfe_lp,setup_slack_ns,0.042658
vfe_lp,synth_cells,36840
vfe_lp,timed_endpoints,40789
vfe_lp,wire_length_um,420275
vfe_metal,bench_crossing_latency,2
vfe_metal,bench_cycles_per_point,80
vfe_metal,bench_drain_cycles,1792
vfe_metal,bench_drops_reads,3217
vfe_metal,bench_lanes,32
vfe_metal,bench_latency_max,106
vfe_metal,bench_latency_min,106
vfe_metal,bench_shape_drops,0
vfe_metal,cell_area_um2,7013.58
vfe_metal,core_area_um2,23950.3
vfe_metal,die_area_um2,24776.1
vfe_metal,excepted_endpoints,0
vfe_metal,exceptions,2
vfe_metal,hold_slack_ns,0.004277
vfe_metal,latency_over_rate,26
vfe_metal,latency_spread,0
vfe_metal,metal_latency_spread,0
vfe_metal,period_ns,0.9375
vfe_metal,point_rate,2560
vfe_metal,power_mw,66.5459
vfe_metal,setup_slack_ns,0.041972
vfe_metal,synth_cells,36913
vfe_metal,timed_endpoints,42595
vfe_metal,wire_length_um,412410
vfe_r16,bench_crossing_latency,2
vfe_r16,bench_cycles_per_point,80
vfe_r16,bench_drain_cycles,1792
vfe_r16,bench_drops_reads,3217
vfe_r16,bench_lanes,32
vfe_r16,bench_latency_max,106
vfe_r16,bench_latency_min,106
vfe_r16,bench_shape_drops,0
vfe_r16,cell_area_um2,7104.27
vfe_r16,core_area_um2,23950.3
vfe_r16,die_area_um2,24776.1
vfe_r16,excepted_endpoints,0
vfe_r16,exceptions,2
vfe_r16,hold_slack_ns,0.004195
vfe_r16,latency_over_rate,26
vfe_r16,latency_spread,0
vfe_r16,period_ns,0.9375
vfe_r16,point_rate,2560
vfe_r16,power_mw,44.8949
vfe_r16,r16_latency_spread,0
vfe_r16,setup_slack_ns,0.040831
vfe_r16,synth_cells,36926
vfe_r16,timed_endpoints,40789
vfe_r16,wire_length_um,421416
vfe_r17,bench_crossing_latency,2
vfe_r17,bench_cycles_per_point,80
vfe_r17,bench_drain_cycles,1792
vfe_r17,bench_lanes,32
vfe_r17,bench_latency_max,106
vfe_r17,bench_latency_min,106
vfe_r17,bench_shape_drops,0
vfe_r17,cell_area_um2,6943.55
vfe_r17,core_area_um2,29341.2
vfe_r17,die_area_um2,30254.5
vfe_r17,excepted_endpoints,0
vfe_r17,exceptions,2
vfe_r17,hold_slack_ns,0.00607
vfe_r17,latency_over_rate,26
vfe_r17,latency_spread,0
vfe_r17,period_ns,0.9375
vfe_r17,point_rate,2560
vfe_r17,power_mw,66.7133
vfe_r17,r17_latency_spread,0
vfe_r17,setup_slack_ns,0.025566
vfe_r17,synth_cells,36920
vfe_r17,timed_endpoints,42437
vfe_r17,wire_length_um,439554
vfe_r18,bench_crossing_latency,2
vfe_r18,bench_cycles_per_point,80
vfe_r18,bench_drain_cycles,1792
vfe_r18,bench_lanes,32
vfe_r18,bench_latency_max,106
vfe_r18,bench_latency_min,106
vfe_r18,bench_shape_drops,0
vfe_r18,cell_area_um2,7026.23
vfe_r18,core_area_um2,29341.2
vfe_r18,die_area_um2,30254.5
vfe_r18,excepted_endpoints,0
vfe_r18,exceptions,2
vfe_r18,hold_slack_ns,0.005469
vfe_r18,latency_over_rate,26
vfe_r18,latency_spread,0
vfe_r18,period_ns,0.8333
vfe_r18,point_rate,2560
vfe_r18,power_mw,72.2837
vfe_r18,r18_latency_spread,0
vfe_r18,setup_slack_ns,0.030101
vfe_r18,synth_cells,38040
vfe_r18,timed_endpoints,42461
vfe_r18,wire_length_um,447949
vfe_spare,bench_crossing_latency,2
vfe_spare,bench_cycles_per_point,80
vfe_spare,bench_drain_cycles,1792
vfe_spare,bench_lanes,32
vfe_spare,bench_latency_max,106
vfe_spare,bench_latency_min,106
vfe_spare,bench_shape_drops,0
vfe_spare,cell_area_um2,7013.58
vfe_spare,core_area_um2,23950.3
vfe_spare,die_area_um2,24776.1
vfe_spare,excepted_endpoints,0
vfe_spare,exceptions,2
vfe_spare,hold_slack_ns,0.004277
vfe_spare,latency_over_rate,26
vfe_spare,latency_spread,0
vfe_spare,period_ns,0.9375
vfe_spare,point_rate,2560
vfe_spare,power_mw,66.5458
vfe_spare,setup_slack_ns,0.041972
vfe_spare,spare_latency_spread,0
vfe_spare,synth_cells,36848
vfe_spare,timed_endpoints,42593
vfe_spare,wire_length_um,412285
