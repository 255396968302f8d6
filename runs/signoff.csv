name,figure,value
seg,bench_burst_cycles,68
seg,cell_area_um2,11224.6
seg,core_area_um2,112574
seg,die_area_um2,115668
seg,excepted_endpoints,70
seg,exceptions,4
seg,hold_slack_ns,-0.016641
seg,max_delays_ns,1.111
seg,period_ns,1.111
seg,power_mw,110.852
seg,setup_slack_ns,0.029188
seg,synth_cells,66019
seg,timed_endpoints,61236
seg,wire_length_um,464143
