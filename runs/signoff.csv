name,figure,value
oilbird_rsv,bench_lanes,4
oilbird_rsv,bench_raw_tile_cycles,64
oilbird_rsv,bench_tile_cycles,64.02
oilbird_rsv,cell_area_um2,14661.8
oilbird_rsv,core_area_um2,35156.8
oilbird_rsv,die_area_um2,36893.8
oilbird_rsv,excepted_endpoints,2374
oilbird_rsv,exceptions,12
oilbird_rsv,hold_slack_ns,0.00153
oilbird_rsv,max_delays_ns,10.943
oilbird_rsv,period_ns,0.943
oilbird_rsv,setup_slack_ns,0.030026
oilbird_rsv,synth_cells,93672
oilbird_rsv,tile_rate,1.00031
oilbird_rsv,timed_endpoints,73736
oilbird_rsv,wire_length_um,574867
