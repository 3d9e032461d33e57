name,figure,value
plane_setup,bench_idle_end_ns,6103.8
plane_setup,bench_idle_start_ns,5437.2
plane_setup,bench_lanes,3
plane_setup,bench_plane_latency,5
plane_setup,bench_steady_end_ns,4218.5
plane_setup,bench_steady_start_ns,1615.4
plane_setup,bench_triangle_cycles,117.15
plane_setup,cell_area_um2,15059.1
plane_setup,core_area_um2,37035.5
plane_setup,die_area_um2,38817.8
plane_setup,excepted_endpoints,726
plane_setup,exceptions,15
plane_setup,hold_slack_ns,0.008865
plane_setup,lane_cycles,351.45
plane_setup,max_delays_ns,1
plane_setup,period_ns,1.111
plane_setup,power_mw,70.0159
plane_setup,setup_slack_ns,0.026022
plane_setup,synth_cells,87828
plane_setup,timed_endpoints,85580
plane_setup,wire_length_um,754530
