name,figure,value
seg,bench_burst_cycles,68
seg,cell_area_um2,11326.8
seg,core_area_um2,112574
seg,die_area_um2,115668
seg,excepted_endpoints,92
seg,exceptions,6
seg,hold_slack_ns,0.004025
seg,max_delays_ns,1.111
seg,period_ns,1.111
seg,power_mw,113.984
seg,setup_slack_ns,0.001465
seg,synth_cells,66019
seg,timed_endpoints,61264
seg,wire_length_um,461180
