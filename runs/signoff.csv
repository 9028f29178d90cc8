name,figure,value
orr,bench_latency_cycles,4187
orr,bench_resolve_cycles,3082
orr,cell_area_um2,511969
orr,core_area_um2,2.47608e+06
orr,die_area_um2,2.81392e+06
orr,excepted_endpoints,1252
orr,exceptions,14
orr,hold_slack_ns,0.031851
orr,max_delays_ns,98.7
orr,period_ns,8.7
orr,power_mw,20.0815
orr,setup_slack_ns,1.18028
orr,synth_cells,23189
orr,timed_endpoints,23307
orr,wire_length_um,1.59947e+06
orr_eco,bench_latency_cycles,4187
orr_eco,bench_resolve_cycles,3082
orr_eco,cell_area_um2,516415
orr_eco,cells_moved_or_resized,0
orr_eco,core_area_um2,2.47608e+06
orr_eco,die_area_um2,2.81392e+06
orr_eco,excepted_endpoints,1252
orr_eco,exceptions,14
orr_eco,hold_slack_ns,0.031831
orr_eco,max_delays_ns,98.7
orr_eco,period_ns,8.7
orr_eco,power_mw,20.1428
orr_eco,setup_slack_ns,0.104102
orr_eco,synth_cells,23387
orr_eco,timed_endpoints,23337
orr_eco,wire_length_um,1.64781e+06
