name,figure,value
aisrx,bench_burst_cycles,1622
aisrx,bench_busiest_end_ns,234651
aisrx,bench_busiest_start_ns,225971
aisrx,bench_full_end_ns,278650
aisrx,bench_full_start_ns,225971
aisrx,bench_idle_end_ns,282831
aisrx,bench_idle_start_ns,22431
aisrx,bench_partial_end_ns,361891
aisrx,bench_partial_start_ns,267120
aisrx,cell_area_um2,671606
aisrx,core_area_um2,4.22845e+06
aisrx,die_area_um2,7.73997e+06
aisrx,excepted_endpoints,1056
aisrx,exceptions,21
aisrx,hold_slack_ns,0.102177
aisrx,max_delays_ns,33.68
aisrx,period_ns,8.68
aisrx,power_mw,41.191
aisrx,setup_slack_ns,0.247996
aisrx,synth_cells,24667
aisrx,timed_endpoints,61630
aisrx,wire_length_um,3.52645e+06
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
engine,bench_burst_cycles,1603
engine,bench_busiest_end_ns,92264
engine,bench_busiest_start_ns,83584
engine,cell_area_um2,319030
engine,core_area_um2,472695
engine,die_area_um2,493916
engine,excepted_endpoints,0
engine,exceptions,3
engine,hold_slack_ns,0.100753
engine,period_ns,8.68
engine,power_mw,12.0465
engine,setup_slack_ns,0.612345
engine,synth_cells,18296
engine,timed_endpoints,20474
engine,wire_length_um,709260
