name,figure,value
difrx,bench_first_valid_edges,26
difrx,bench_stream_msps,30.7201
difrx,cell_area_um2,715204
difrx,core_area_um2,4.99067e+06
difrx,die_area_um2,5.13588e+06
difrx,excepted_endpoints,1212
difrx,exceptions,14
difrx,hold_slack_ns,0.05384
difrx,max_delays_ns,17
difrx,period_ns,9.708
difrx,power_mw,40.7875
difrx,setup_slack_ns,0.487714
difrx,synth_cells,44891
difrx,timed_endpoints,22723
difrx,wire_length_um,2.71831e+06
difrx-eco1,bench_first_valid_edges,26
difrx-eco1,bench_stream_msps,30.7201
difrx-eco1,cell_area_um2,635410
difrx-eco1,core_area_um2,4.99067e+06
difrx-eco1,die_area_um2,5.13588e+06
difrx-eco1,excepted_endpoints,1204
difrx-eco1,exceptions,14
difrx-eco1,hold_slack_ns,0.024224
difrx-eco1,max_delays_ns,9
difrx-eco1,period_ns,9.708
difrx-eco1,power_mw,58.3499
difrx-eco1,setup_slack_ns,0.296477
difrx-eco1,synth_cells,42584
difrx-eco1,timed_endpoints,21459
difrx-eco1,wire_length_um,2.28241e+06
difrx-eco2,bench_first_valid_edges,26
difrx-eco2,bench_stream_msps,30.7201
difrx-eco2,cell_area_um2,636100
difrx-eco2,core_area_um2,4.99067e+06
difrx-eco2,die_area_um2,5.13588e+06
difrx-eco2,excepted_endpoints,1204
difrx-eco2,exceptions,14
difrx-eco2,hold_slack_ns,0.077659
difrx-eco2,max_delays_ns,9
difrx-eco2,period_ns,9.708
difrx-eco2,power_mw,58.3611
difrx-eco2,setup_slack_ns,0.290715
difrx-eco2,synth_cells,43004
difrx-eco2,timed_endpoints,21471
difrx-eco2,wire_length_um,2.29247e+06
difrx-eco3,bench_first_valid_edges,26
difrx-eco3,bench_stream_msps,30.7201
difrx-eco3,cell_area_um2,667596
difrx-eco3,core_area_um2,4.99067e+06
difrx-eco3,die_area_um2,5.13588e+06
difrx-eco3,excepted_endpoints,1204
difrx-eco3,exceptions,14
difrx-eco3,hold_slack_ns,0.078943
difrx-eco3,max_delays_ns,9
difrx-eco3,period_ns,9.708
difrx-eco3,power_mw,58.3594
difrx-eco3,setup_slack_ns,0.29095
difrx-eco3,synth_cells,43004
difrx-eco3,timed_endpoints,21471
difrx-eco3,wire_length_um,2.30706e+06
