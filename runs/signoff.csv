name,figure,value
difrx,bench_first_valid_edges,26
difrx,bench_stream_msps,30.7201
difrx,cell_area_um2,620349
difrx,core_area_um2,4.99067e+06
difrx,die_area_um2,5.13588e+06
difrx,excepted_endpoints,1196
difrx,exceptions,14
difrx,hold_slack_ns,0.068133
difrx,max_delays_ns,9
difrx,period_ns,9.708
difrx,power_mw,58.6233
difrx,setup_slack_ns,0.03165
difrx,synth_cells,38239
difrx,timed_endpoints,21445
difrx,wire_length_um,2.36905e+06
