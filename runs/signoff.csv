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
