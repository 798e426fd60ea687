name,figure,value
aisrx,bench_burst_cycles,1598
aisrx,bench_busiest_end_ns,653027
aisrx,bench_busiest_start_ns,644347
aisrx,bench_full_end_ns,690498
aisrx,bench_full_start_ns,644347
aisrx,bench_idle_end_ns,282831
aisrx,bench_idle_start_ns,22431
aisrx,bench_partial_end_ns,353654
aisrx,bench_partial_start_ns,267120
aisrx,cell_area_um2,644397
aisrx,core_area_um2,4.22845e+06
aisrx,die_area_um2,7.73997e+06
aisrx,excepted_endpoints,13188
aisrx,exceptions,17
aisrx,hold_slack_ns,0.130856
aisrx,max_delays_ns,33.68
aisrx,period_ns,8.68
aisrx,power_mw,39.7338
aisrx,setup_slack_ns,0.272937
aisrx,synth_cells,25139
aisrx,timed_endpoints,55736
aisrx,wire_length_um,3.46679e+06
engine,bench_burst_cycles,1598
engine,bench_busiest_end_ns,653027
engine,bench_busiest_start_ns,644347
engine,bench_full_end_ns,690498
engine,bench_full_start_ns,644347
engine,bench_idle_end_ns,282831
engine,bench_idle_start_ns,22431
engine,bench_partial_end_ns,353654
engine,bench_partial_start_ns,267120
engine,cell_area_um2,276540
engine,core_area_um2,426892
engine,die_area_um2,447039
engine,excepted_endpoints,0
engine,exceptions,3
engine,hold_slack_ns,0.127787
engine,period_ns,8.68
engine,power_mw,10.4083
engine,setup_slack_ns,0.65449
engine,synth_cells,16408
engine,timed_endpoints,16132
engine,wire_length_um,609184
