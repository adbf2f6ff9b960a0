name,figure,value
cadc_tile,bench_latency_cycles,10
cadc_tile,bench_row_cycles,1040
cadc_tile,cell_area_um2,261470
cadc_tile,core_area_um2,360035
cadc_tile,die_area_um2,367612
cadc_tile,excepted_endpoints,3310
cadc_tile,exceptions,8
cadc_tile,hold_slack_ns,0.027463
cadc_tile,max_delays_ns,27.142
cadc_tile,period_ns,7.142
cadc_tile,power_mw,28.1012
cadc_tile,setup_slack_ns,0.150866
cadc_tile,synth_cells,15829
cadc_tile,timed_endpoints,10348
cadc_tile,wire_length_um,560867
