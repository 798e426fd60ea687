name,figure,value
aisrx,bench_burst_cycles,1614
aisrx,bench_busiest_end_ns,447875
aisrx,bench_busiest_start_ns,439195
aisrx,bench_full_end_ns,491874
aisrx,bench_full_start_ns,439195
aisrx,bench_idle_end_ns,282831
aisrx,bench_idle_start_ns,22431
aisrx,bench_partial_end_ns,361335
aisrx,bench_partial_start_ns,267120
aisrx,cell_area_um2,670238
aisrx,core_area_um2,4.22845e+06
aisrx,die_area_um2,7.73997e+06
aisrx,excepted_endpoints,1056
aisrx,exceptions,21
aisrx,hold_slack_ns,0.100285
aisrx,max_delays_ns,33.68
aisrx,period_ns,8.68
aisrx,power_mw,35.944
aisrx,setup_slack_ns,0.424511
aisrx,synth_cells,24667
aisrx,timed_endpoints,61630
aisrx,wire_length_um,3.44545e+06
aisrx-eco,bench_burst_cycles,1598
aisrx-eco,bench_busiest_end_ns,234651
aisrx-eco,bench_busiest_start_ns,225971
aisrx-eco,bench_full_end_ns,271124
aisrx-eco,bench_full_start_ns,225971
aisrx-eco,bench_idle_end_ns,282831
aisrx-eco,bench_idle_start_ns,22431
aisrx-eco,bench_partial_end_ns,379580
aisrx-eco,bench_partial_start_ns,267120
aisrx-eco,cell_area_um2,667841
aisrx-eco,core_area_um2,4.22845e+06
aisrx-eco,die_area_um2,7.73997e+06
aisrx-eco,excepted_endpoints,1056
aisrx-eco,exceptions,21
aisrx-eco,hold_slack_ns,0.100201
aisrx-eco,max_delays_ns,33.68
aisrx-eco,period_ns,8.68
aisrx-eco,power_mw,37.4077
aisrx-eco,setup_slack_ns,0.299041
aisrx-eco,synth_cells,24952
aisrx-eco,timed_endpoints,56036
aisrx-eco,wire_length_um,3.42254e+06
engine,bench_burst_cycles,1595
engine,bench_busiest_end_ns,91787
engine,bench_busiest_start_ns,83107
engine,cell_area_um2,283763
engine,core_area_um2,427206
engine,die_area_um2,447360
engine,excepted_endpoints,0
engine,exceptions,3
engine,hold_slack_ns,0.097671
engine,period_ns,8.68
engine,power_mw,9.45714
engine,setup_slack_ns,0.337057
engine,synth_cells,16284
engine,timed_endpoints,18585
engine,wire_length_um,615728
