name,figure,value
seg,bench_burst_cycles,68
seg,cell_area_um2,11621.5
seg,core_area_um2,112574
seg,die_area_um2,115668
seg,excepted_endpoints,92
seg,exceptions,6
seg,hold_slack_ns,0.000185
seg,max_delays_ns,1.111
seg,period_ns,1.111
seg,power_mw,115.965
seg,setup_slack_ns,0.056913
seg,synth_cells,65807
seg,timed_endpoints,61964
seg,wire_length_um,469431
seg_eco,bench_burst_cycles,68
seg_eco,cell_area_um2,11621.6
seg_eco,core_area_um2,112574
seg_eco,die_area_um2,115668
seg_eco,eco_cells_pct,0.179929
seg_eco,excepted_endpoints,92
seg_eco,exceptions,6
seg_eco,hold_slack_ns,0.000185
seg_eco,max_delays_ns,1.111
seg_eco,period_ns,1.111
seg_eco,power_mw,115.985
seg_eco,setup_slack_ns,0.056913
seg_eco,synth_cells,65807
seg_eco,timed_endpoints,61964
seg_eco,wire_length_um,476432
seg_fix,bench_burst_cycles,68
seg_fix,cell_area_um2,11733.3
seg_fix,core_area_um2,112574
seg_fix,die_area_um2,115668
seg_fix,excepted_endpoints,92
seg_fix,exceptions,6
seg_fix,hold_slack_ns,0.004508
seg_fix,max_delays_ns,1.111
seg_fix,period_ns,1.111
seg_fix,power_mw,116.161
seg_fix,setup_slack_ns,0.022691
seg_fix,synth_cells,66019
seg_fix,timed_endpoints,61890
seg_fix,wire_length_um,473327
