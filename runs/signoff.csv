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
sf_bank_1200,bench_requests_per_1000_cycles,1000
sf_bank_1200,cell_area_um2,1980.82
sf_bank_1200,core_area_um2,12615.8
sf_bank_1200,die_area_um2,12615.8
sf_bank_1200,excepted_endpoints,0
sf_bank_1200,exceptions,4
sf_bank_1200,hold_slack_ns,0.010045
sf_bank_1200,period_ns,0.833
sf_bank_1200,power_mw,39.0435
sf_bank_1200,setup_slack_ns,0.018392
sf_bank_1200,synth_cells,11063
sf_bank_1200,timed_endpoints,10284
sf_bank_1200,wire_length_um,108927
sf_bank_1200_base2,bench_requests_per_1000_cycles,1000
sf_bank_1200_base2,bench_requests_per_1000_cycles_no_drops,999
sf_bank_1200_base2,cell_area_um2,1995.62
sf_bank_1200_base2,core_area_um2,12615.8
sf_bank_1200_base2,die_area_um2,12615.8
sf_bank_1200_base2,excepted_endpoints,0
sf_bank_1200_base2,exceptions,4
sf_bank_1200_base2,hold_slack_ns,0.01474
sf_bank_1200_base2,period_ns,0.833
sf_bank_1200_base2,power_mw,39.0024
sf_bank_1200_base2,setup_slack_ns,0.019875
sf_bank_1200_base2,synth_cells,11004
sf_bank_1200_base2,timed_endpoints,10296
sf_bank_1200_base2,wire_length_um,109090
sf_bank_1200_base3,bench_requests_per_1000_cycles,1000
sf_bank_1200_base3,bench_requests_per_1000_cycles_no_drops,1000
sf_bank_1200_base3,cell_area_um2,1983.65
sf_bank_1200_base3,core_area_um2,12615.8
sf_bank_1200_base3,die_area_um2,12615.8
sf_bank_1200_base3,excepted_endpoints,0
sf_bank_1200_base3,exceptions,4
sf_bank_1200_base3,hold_slack_ns,0.013665
sf_bank_1200_base3,period_ns,0.833
sf_bank_1200_base3,power_mw,39.0001
sf_bank_1200_base3,setup_slack_ns,0.007234
sf_bank_1200_base3,synth_cells,11138
sf_bank_1200_base3,timed_endpoints,10304
sf_bank_1200_base3,wire_length_um,109030
sf_bank_1200_eco1,bench_requests_per_1000_cycles,1000
sf_bank_1200_eco1,bench_requests_per_1000_cycles_no_drops,999
sf_bank_1200_eco1,cell_area_um2,1984.45
sf_bank_1200_eco1,core_area_um2,12615.8
sf_bank_1200_eco1,die_area_um2,12615.8
sf_bank_1200_eco1,excepted_endpoints,0
sf_bank_1200_eco1,exceptions,4
sf_bank_1200_eco1,hold_slack_ns,0.010188
sf_bank_1200_eco1,period_ns,0.833
sf_bank_1200_eco1,power_mw,39.0502
sf_bank_1200_eco1,setup_slack_ns,0.010122
sf_bank_1200_eco1,synth_cells,11004
sf_bank_1200_eco1,timed_endpoints,10296
sf_bank_1200_eco1,wire_length_um,109155
sf_bank_base2,bench_requests_per_1000_cycles,1000
sf_bank_base2,bench_requests_per_1000_cycles_no_drops,999
sf_bank_base2,cell_area_um2,1935.04
sf_bank_base2,core_area_um2,12615.8
sf_bank_base2,die_area_um2,12615.8
sf_bank_base2,excepted_endpoints,0
sf_bank_base2,exceptions,4
sf_bank_base2,hold_slack_ns,0.013044
sf_bank_base2,period_ns,0.943
sf_bank_base2,power_mw,34.3375
sf_bank_base2,setup_slack_ns,0.02328
sf_bank_base2,synth_cells,11008
sf_bank_base2,timed_endpoints,10296
sf_bank_base2,wire_length_um,108323
sf_bank_base3,bench_requests_per_1000_cycles,1000
sf_bank_base3,bench_requests_per_1000_cycles_no_drops,1000
sf_bank_base3,cell_area_um2,1952.26
sf_bank_base3,core_area_um2,12615.8
sf_bank_base3,die_area_um2,12615.8
sf_bank_base3,excepted_endpoints,0
sf_bank_base3,exceptions,4
sf_bank_base3,hold_slack_ns,0.014178
sf_bank_base3,period_ns,0.943
sf_bank_base3,power_mw,34.343
sf_bank_base3,setup_slack_ns,0.015259
sf_bank_base3,synth_cells,11075
sf_bank_base3,timed_endpoints,10304
sf_bank_base3,wire_length_um,110066
sf_bank_eco1,bench_requests_per_1000_cycles,1000
sf_bank_eco1,bench_requests_per_1000_cycles_no_drops,999
sf_bank_eco1,cell_area_um2,1988.77
sf_bank_eco1,core_area_um2,12615.8
sf_bank_eco1,die_area_um2,12615.8
sf_bank_eco1,excepted_endpoints,0
sf_bank_eco1,exceptions,4
sf_bank_eco1,hold_slack_ns,0.009509
sf_bank_eco1,period_ns,0.943
sf_bank_eco1,power_mw,34.4473
sf_bank_eco1,setup_slack_ns,0.012259
sf_bank_eco1,synth_cells,11008
sf_bank_eco1,timed_endpoints,10296
sf_bank_eco1,wire_length_um,104697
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
sf_discovery_1200,bench_requests_per_1000_cycles,1000
sf_discovery_1200,cell_area_um2,3128.39
sf_discovery_1200,core_area_um2,5453.07
sf_discovery_1200,die_area_um2,5453.07
sf_discovery_1200,excepted_endpoints,0
sf_discovery_1200,exceptions,4
sf_discovery_1200,hold_slack_ns,0.014204
sf_discovery_1200,period_ns,0.833
sf_discovery_1200,power_mw,3.45682
sf_discovery_1200,setup_slack_ns,0.013895
sf_discovery_1200,synth_cells,16686
sf_discovery_1200,timed_endpoints,17956
sf_discovery_1200,wire_length_um,124357
sf_discovery_1200_base2,bench_requests_per_1000_cycles,1000
sf_discovery_1200_base2,bench_requests_per_1000_cycles_no_drops,999
sf_discovery_1200_base2,cell_area_um2,3175.23
sf_discovery_1200_base2,core_area_um2,5453.07
sf_discovery_1200_base2,die_area_um2,5453.07
sf_discovery_1200_base2,excepted_endpoints,0
sf_discovery_1200_base2,exceptions,4
sf_discovery_1200_base2,hold_slack_ns,0.015884
sf_discovery_1200_base2,period_ns,0.833
sf_discovery_1200_base2,power_mw,3.34296
sf_discovery_1200_base2,setup_slack_ns,0.008475
sf_discovery_1200_base2,synth_cells,16686
sf_discovery_1200_base2,timed_endpoints,17956
sf_discovery_1200_base2,wire_length_um,125038
sf_discovery_1200_base3,bench_requests_per_1000_cycles,1000
sf_discovery_1200_base3,bench_requests_per_1000_cycles_no_drops,1000
sf_discovery_1200_base3,cell_area_um2,3240.75
sf_discovery_1200_base3,core_area_um2,5453.07
sf_discovery_1200_base3,die_area_um2,5453.07
sf_discovery_1200_base3,excepted_endpoints,0
sf_discovery_1200_base3,exceptions,4
sf_discovery_1200_base3,hold_slack_ns,0.015117
sf_discovery_1200_base3,period_ns,0.833
sf_discovery_1200_base3,power_mw,3.60331
sf_discovery_1200_base3,setup_slack_ns,0.017982
sf_discovery_1200_base3,synth_cells,17090
sf_discovery_1200_base3,timed_endpoints,18244
sf_discovery_1200_base3,wire_length_um,126868
sf_discovery_1200_eco1,bench_requests_per_1000_cycles,1000
sf_discovery_1200_eco1,bench_requests_per_1000_cycles_no_drops,999
sf_discovery_1200_eco1,cell_area_um2,3128.39
sf_discovery_1200_eco1,core_area_um2,5453.07
sf_discovery_1200_eco1,die_area_um2,5453.07
sf_discovery_1200_eco1,excepted_endpoints,0
sf_discovery_1200_eco1,exceptions,4
sf_discovery_1200_eco1,hold_slack_ns,0.014204
sf_discovery_1200_eco1,period_ns,0.833
sf_discovery_1200_eco1,power_mw,3.45682
sf_discovery_1200_eco1,setup_slack_ns,0.013895
sf_discovery_1200_eco1,synth_cells,16686
sf_discovery_1200_eco1,timed_endpoints,17956
sf_discovery_1200_eco1,wire_length_um,124357
sf_discovery_base2,bench_requests_per_1000_cycles,1000
sf_discovery_base2,bench_requests_per_1000_cycles_no_drops,999
sf_discovery_base2,cell_area_um2,3158.2
sf_discovery_base2,core_area_um2,5453.07
sf_discovery_base2,die_area_um2,5453.07
sf_discovery_base2,excepted_endpoints,0
sf_discovery_base2,exceptions,4
sf_discovery_base2,hold_slack_ns,0.014559
sf_discovery_base2,period_ns,0.943
sf_discovery_base2,power_mw,2.86172
sf_discovery_base2,setup_slack_ns,0.021272
sf_discovery_base2,synth_cells,16423
sf_discovery_base2,timed_endpoints,17956
sf_discovery_base2,wire_length_um,123865
sf_discovery_base3,bench_requests_per_1000_cycles,1000
sf_discovery_base3,bench_requests_per_1000_cycles_no_drops,1000
sf_discovery_base3,cell_area_um2,3164.72
sf_discovery_base3,core_area_um2,5453.07
sf_discovery_base3,die_area_um2,5453.07
sf_discovery_base3,excepted_endpoints,0
sf_discovery_base3,exceptions,4
sf_discovery_base3,hold_slack_ns,0.013557
sf_discovery_base3,period_ns,0.943
sf_discovery_base3,power_mw,3.00372
sf_discovery_base3,setup_slack_ns,0.034167
sf_discovery_base3,synth_cells,16694
sf_discovery_base3,timed_endpoints,18244
sf_discovery_base3,wire_length_um,133221
sf_discovery_eco1,bench_requests_per_1000_cycles,1000
sf_discovery_eco1,bench_requests_per_1000_cycles_no_drops,999
sf_discovery_eco1,cell_area_um2,3201.18
sf_discovery_eco1,core_area_um2,5453.07
sf_discovery_eco1,die_area_um2,5453.07
sf_discovery_eco1,excepted_endpoints,0
sf_discovery_eco1,exceptions,4
sf_discovery_eco1,hold_slack_ns,0.013308
sf_discovery_eco1,period_ns,0.943
sf_discovery_eco1,power_mw,3.02326
sf_discovery_eco1,setup_slack_ns,0.029604
sf_discovery_eco1,synth_cells,16423
sf_discovery_eco1,timed_endpoints,17956
sf_discovery_eco1,wire_length_um,118911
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
sf_slice_1200,bench_requests_per_1000_cycles,1000
sf_slice_1200,cell_area_um2,870.601
sf_slice_1200,core_area_um2,126829
sf_slice_1200,die_area_um2,126829
sf_slice_1200,excepted_endpoints,176
sf_slice_1200,exceptions,11
sf_slice_1200,hold_slack_ns,0.017176
sf_slice_1200,max_delays_ns,1.1662
sf_slice_1200,period_ns,0.833
sf_slice_1200,power_mw,162.204
sf_slice_1200,setup_slack_ns,0.036992
sf_slice_1200,synth_cells,2344
sf_slice_1200,timed_endpoints,4536
sf_slice_1200,wire_length_um,218533
sf_slice_1200_base2,bench_requests_per_1000_cycles,1000
sf_slice_1200_base2,bench_requests_per_1000_cycles_no_drops,999
sf_slice_1200_base2,cell_area_um2,898.857
sf_slice_1200_base2,core_area_um2,126829
sf_slice_1200_base2,die_area_um2,126829
sf_slice_1200_base2,excepted_endpoints,176
sf_slice_1200_base2,exceptions,11
sf_slice_1200_base2,hold_slack_ns,0.015334
sf_slice_1200_base2,max_delays_ns,1.1662
sf_slice_1200_base2,period_ns,0.833
sf_slice_1200_base2,power_mw,162.202
sf_slice_1200_base2,setup_slack_ns,0.031114
sf_slice_1200_base2,synth_cells,2347
sf_slice_1200_base2,timed_endpoints,4536
sf_slice_1200_base2,wire_length_um,218947
sf_slice_1200_base3,bench_requests_per_1000_cycles,1000
sf_slice_1200_base3,bench_requests_per_1000_cycles_no_drops,1000
sf_slice_1200_base3,cell_area_um2,878.445
sf_slice_1200_base3,core_area_um2,126829
sf_slice_1200_base3,die_area_um2,126829
sf_slice_1200_base3,excepted_endpoints,176
sf_slice_1200_base3,exceptions,11
sf_slice_1200_base3,hold_slack_ns,0.018134
sf_slice_1200_base3,max_delays_ns,1.1662
sf_slice_1200_base3,period_ns,0.833
sf_slice_1200_base3,power_mw,162.142
sf_slice_1200_base3,setup_slack_ns,0.026589
sf_slice_1200_base3,synth_cells,2344
sf_slice_1200_base3,timed_endpoints,4536
sf_slice_1200_base3,wire_length_um,216130
sf_slice_1200_eco1,bench_requests_per_1000_cycles,1000
sf_slice_1200_eco1,bench_requests_per_1000_cycles_no_drops,999
sf_slice_1200_eco1,cell_area_um2,870.601
sf_slice_1200_eco1,core_area_um2,126829
sf_slice_1200_eco1,die_area_um2,126829
sf_slice_1200_eco1,excepted_endpoints,176
sf_slice_1200_eco1,exceptions,11
sf_slice_1200_eco1,hold_slack_ns,0.017176
sf_slice_1200_eco1,max_delays_ns,1.1662
sf_slice_1200_eco1,period_ns,0.833
sf_slice_1200_eco1,power_mw,162.204
sf_slice_1200_eco1,setup_slack_ns,0.036992
sf_slice_1200_eco1,synth_cells,2344
sf_slice_1200_eco1,timed_endpoints,4536
sf_slice_1200_eco1,wire_length_um,218533
sf_slice_base2,bench_requests_per_1000_cycles,1000
sf_slice_base2,bench_requests_per_1000_cycles_no_drops,999
sf_slice_base2,cell_area_um2,847.696
sf_slice_base2,core_area_um2,126829
sf_slice_base2,die_area_um2,126829
sf_slice_base2,excepted_endpoints,176
sf_slice_base2,exceptions,11
sf_slice_base2,hold_slack_ns,0.008781
sf_slice_base2,max_delays_ns,1.3202
sf_slice_base2,period_ns,0.943
sf_slice_base2,power_mw,142.862
sf_slice_base2,setup_slack_ns,0.038536
sf_slice_base2,synth_cells,2342
sf_slice_base2,timed_endpoints,4536
sf_slice_base2,wire_length_um,209560
sf_slice_base3,bench_requests_per_1000_cycles,1000
sf_slice_base3,bench_requests_per_1000_cycles_no_drops,1000
sf_slice_base3,cell_area_um2,874.333
sf_slice_base3,core_area_um2,126829
sf_slice_base3,die_area_um2,126829
sf_slice_base3,excepted_endpoints,176
sf_slice_base3,exceptions,11
sf_slice_base3,hold_slack_ns,0.012535
sf_slice_base3,max_delays_ns,1.3202
sf_slice_base3,period_ns,0.943
sf_slice_base3,power_mw,142.886
sf_slice_base3,setup_slack_ns,0.041493
sf_slice_base3,synth_cells,2344
sf_slice_base3,timed_endpoints,4536
sf_slice_base3,wire_length_um,215495
sf_slice_eco1,bench_requests_per_1000_cycles,1000
sf_slice_eco1,bench_requests_per_1000_cycles_no_drops,999
sf_slice_eco1,cell_area_um2,850.86
sf_slice_eco1,core_area_um2,126829
sf_slice_eco1,die_area_um2,126829
sf_slice_eco1,excepted_endpoints,176
sf_slice_eco1,exceptions,11
sf_slice_eco1,hold_slack_ns,0.010277
sf_slice_eco1,max_delays_ns,1.3202
sf_slice_eco1,period_ns,0.943
sf_slice_eco1,power_mw,142.867
sf_slice_eco1,setup_slack_ns,0.041092
sf_slice_eco1,synth_cells,2345
sf_slice_eco1,timed_endpoints,4536
sf_slice_eco1,wire_length_um,214510
