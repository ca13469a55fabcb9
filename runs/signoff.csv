name,figure,value
paulownia_fbc,bench_cycles,8392
paulownia_fbc,bench_lanes,3
paulownia_fbc,bench_tile_cycles,32
paulownia_fbc,cell_area_um2,8184.85
paulownia_fbc,core_area_um2,18573.9
paulownia_fbc,die_area_um2,19804.9
paulownia_fbc,excepted_endpoints,0
paulownia_fbc,exceptions,3
paulownia_fbc,gsample_per_s,1.7
paulownia_fbc,hold_slack_ns,0.005019
paulownia_fbc,lane_tile_cycles,96
paulownia_fbc,period_ns,1.17647
paulownia_fbc,power_mw,29.2858
paulownia_fbc,setup_slack_ns,0.118081
paulownia_fbc,synth_cells,52632
paulownia_fbc,timed_endpoints,56927
paulownia_fbc,wire_length_um,336853
paulownia_fbc_l4,bench_cycles,6470
paulownia_fbc_l4,bench_lanes,4
paulownia_fbc_l4,bench_tile_cycles,24
paulownia_fbc_l4,cell_area_um2,9758.83
paulownia_fbc_l4,core_area_um2,22230
paulownia_fbc_l4,die_area_um2,23573
paulownia_fbc_l4,excepted_endpoints,0
paulownia_fbc_l4,exceptions,3
paulownia_fbc_l4,gsample_per_s,2.26667
paulownia_fbc_l4,hold_slack_ns,0.005113
paulownia_fbc_l4,lane_tile_cycles,96
paulownia_fbc_l4,lanes,4
paulownia_fbc_l4,period_ns,1.17647
paulownia_fbc_l4,power_mw,36.5896
paulownia_fbc_l4,setup_slack_ns,0.158535
paulownia_fbc_l4,synth_cells,63484
paulownia_fbc_l4,timed_endpoints,67819
paulownia_fbc_l4,wire_length_um,409654
