name,figure,value
oilbird_rsv,bench_lanes,4
oilbird_rsv,bench_raw_tile_cycles,64
oilbird_rsv,bench_tile_cycles,64.02
oilbird_rsv,cell_area_um2,14068.4
oilbird_rsv,core_area_um2,35156.8
oilbird_rsv,die_area_um2,36893.8
oilbird_rsv,excepted_endpoints,2374
oilbird_rsv,exceptions,12
oilbird_rsv,hold_slack_ns,0.003313
oilbird_rsv,max_delays_ns,10.943
oilbird_rsv,period_ns,0.943
oilbird_rsv,power_mw,88.8265
oilbird_rsv,setup_slack_ns,0.028963
oilbird_rsv,synth_cells,93672
oilbird_rsv,tile_rate,1.00031
oilbird_rsv,timed_endpoints,73736
oilbird_rsv,wire_length_um,593404
oilbird_rsv_b0,bench_lanes,4
oilbird_rsv_b0,bench_raw_tile_cycles,64
oilbird_rsv_b0,bench_tile_cycles,64.02
oilbird_rsv_b0,cell_area_um2,14068.4
oilbird_rsv_b0,core_area_um2,35156.8
oilbird_rsv_b0,die_area_um2,36893.8
oilbird_rsv_b0,excepted_endpoints,2384
oilbird_rsv_b0,exceptions,12
oilbird_rsv_b0,hold_slack_ns,0.002927
oilbird_rsv_b0,max_delays_ns,10.943
oilbird_rsv_b0,period_ns,0.943
oilbird_rsv_b0,power_mw,88.8319
oilbird_rsv_b0,setup_slack_ns,0.028959
oilbird_rsv_b0,synth_cells,93574
oilbird_rsv_b0,tile_rate,1.00031
oilbird_rsv_b0,timed_endpoints,73744
oilbird_rsv_b0,wire_length_um,595187
