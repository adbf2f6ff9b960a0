name,figure,value
cadc_tile,bench_lanes,2
cadc_tile,bench_latency_cycles,10
cadc_tile,bench_row_cycles,1040
cadc_tile,cell_area_um2,255957
cadc_tile,core_area_um2,353242
cadc_tile,die_area_um2,360804
cadc_tile,excepted_endpoints,3306
cadc_tile,exceptions,8
cadc_tile,hold_slack_ns,0.080808
cadc_tile,max_delays_ns,27.142
cadc_tile,period_ns,7.142
cadc_tile,power_mw,27.269
cadc_tile,setup_slack_ns,0.141615
cadc_tile,synth_cells,15122
cadc_tile,timed_endpoints,10336
cadc_tile,wire_length_um,541234
cadc_tile_l4,bench_lanes,4
cadc_tile_l4,bench_latency_cycles,9
cadc_tile_l4,bench_row_cycles,528
cadc_tile_l4,cell_area_um2,348617
cadc_tile_l4,core_area_um2,485896
cadc_tile_l4,die_area_um2,494330
cadc_tile_l4,excepted_endpoints,4070
cadc_tile_l4,exceptions,8
cadc_tile_l4,hold_slack_ns,0.063284
cadc_tile_l4,max_delays_ns,27.142
cadc_tile_l4,period_ns,7.142
cadc_tile_l4,power_mw,35.31
cadc_tile_l4,setup_slack_ns,0.225404
cadc_tile_l4,synth_cells,22660
cadc_tile_l4,timed_endpoints,12624
cadc_tile_l4,wire_length_um,703575
cadc_top,bench_lanes,2
cadc_top,bench_latency_cycles,10
cadc_top,bench_row_cycles,1040
cadc_top,cell_area_um2,426077
cadc_top,core_area_um2,3.51044e+06
cadc_top,die_area_um2,3.68887e+06
cadc_top,excepted_endpoints,4034
cadc_top,exceptions,22
cadc_top,hold_slack_ns,0.063467
cadc_top,max_delays_ns,57.142
cadc_top,period_ns,7.142
cadc_top,power_mw,174.687
cadc_top,row_cycles_over_specification,0
cadc_top,setup_slack_ns,0.139886
cadc_top,synth_cells,13451
cadc_top,timed_endpoints,20204
cadc_top,wire_length_um,2.2218e+06
cadc_top_l4,bench_lanes,4
cadc_top_l4,bench_latency_cycles,9
cadc_top_l4,bench_row_cycles,528
cadc_top_l4,cell_area_um2,419108
cadc_top_l4,core_area_um2,4.25307e+06
cadc_top_l4,die_area_um2,4.44864e+06
cadc_top_l4,excepted_endpoints,4048
cadc_top_l4,exceptions,22
cadc_top_l4,hold_slack_ns,0.04525
cadc_top_l4,max_delays_ns,57.142
cadc_top_l4,period_ns,7.142
cadc_top_l4,power_mw,235.384
cadc_top_l4,row_cycles_over_specification,0
cadc_top_l4,setup_slack_ns,0.095319
cadc_top_l4,synth_cells,13460
cadc_top_l4,timed_endpoints,20214
cadc_top_l4,wire_length_um,2.14978e+06
