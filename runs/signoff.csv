name,figure,value
kalij_dir,bench_eviction_requests_per_kilocycle,390
kalij_dir,bench_requests_per_kilocycle,1000
kalij_dir,cell_area_um2,9046.12
kalij_dir,core_area_um2,73347
kalij_dir,die_area_um2,75873.9
kalij_dir,excepted_endpoints,232
kalij_dir,exceptions,18
kalij_dir,hold_slack_ns,-0.016476
kalij_dir,max_delays_ns,11.111
kalij_dir,period_ns,1.111
kalij_dir,power_mw,69.9634
kalij_dir,setup_slack_ns,-0.024975
kalij_dir,synth_cells,54838
kalij_dir,timed_endpoints,42591
kalij_dir,wire_length_um,558115
