name,figure,value
sf_bank,bench_requests_per_1000_cycles,1000
sf_bank,cell_area_um2,1985.07
sf_bank,core_area_um2,12615.8
sf_bank,die_area_um2,12615.8
sf_bank,excepted_endpoints,0
sf_bank,exceptions,4
sf_bank,hold_slack_ns,0.014068
sf_bank,period_ns,0.943
sf_bank,power_mw,34.4418
sf_bank,setup_slack_ns,0.029664
sf_bank,synth_cells,10953
sf_bank,timed_endpoints,10284
sf_bank,wire_length_um,104404
sf_discovery,bench_requests_per_1000_cycles,1000
sf_discovery,cell_area_um2,3201.18
sf_discovery,core_area_um2,5453.07
sf_discovery,die_area_um2,5453.07
sf_discovery,excepted_endpoints,0
sf_discovery,exceptions,4
sf_discovery,hold_slack_ns,0.013308
sf_discovery,period_ns,0.943
sf_discovery,power_mw,3.02326
sf_discovery,setup_slack_ns,0.029604
sf_discovery,synth_cells,16423
sf_discovery,timed_endpoints,17956
sf_discovery,wire_length_um,118911
sf_slice,bench_requests_per_1000_cycles,1000
sf_slice,cell_area_um2,850.86
sf_slice,core_area_um2,126829
sf_slice,die_area_um2,126829
sf_slice,excepted_endpoints,176
sf_slice,exceptions,11
sf_slice,hold_slack_ns,0.010277
sf_slice,max_delays_ns,1.3202
sf_slice,period_ns,0.943
sf_slice,power_mw,142.867
sf_slice,setup_slack_ns,0.041092
sf_slice,synth_cells,2345
sf_slice,timed_endpoints,4536
sf_slice,wire_length_um,214510
