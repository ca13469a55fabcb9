name,figure,value
paulownia_fbc,bench_cycles,8392
paulownia_fbc,bench_lanes,3
paulownia_fbc,bench_tile_cycles,32
paulownia_fbc,cell_area_um2,8203.39
paulownia_fbc,core_area_um2,18573.9
paulownia_fbc,die_area_um2,19804.9
paulownia_fbc,excepted_endpoints,0
paulownia_fbc,exceptions,3
paulownia_fbc,gsample_per_s,1.7
paulownia_fbc,hold_slack_ns,0.005054
paulownia_fbc,lane_tile_cycles,96
paulownia_fbc,period_ns,1.17647
paulownia_fbc,power_mw,29.4366
paulownia_fbc,setup_slack_ns,0.1151
paulownia_fbc,synth_cells,52956
paulownia_fbc,timed_endpoints,56927
paulownia_fbc,wire_length_um,340353
