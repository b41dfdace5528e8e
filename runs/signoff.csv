name,figure,value
ilama_dpd,bench_cycles,103222
ilama_dpd,bench_tx_chips_per_cycle,4
ilama_dpd,bench_tx_latency_cycles,8
ilama_dpd,bench_tx_latency_spread_cycles,0
ilama_dpd,cell_area_um2,701026
ilama_dpd,core_area_um2,2.92042e+06
ilama_dpd,die_area_um2,3.00056e+06
ilama_dpd,excepted_endpoints,18890
ilama_dpd,exceptions,18
ilama_dpd,hold_slack_ns,0.033405
ilama_dpd,max_delays_ns,32.0256
ilama_dpd,period_ns,8.0128
ilama_dpd,power_mw,39.8095
ilama_dpd,setup_slack_ns,0.301307
ilama_dpd,synth_cells,38011
ilama_dpd,timed_endpoints,44258
ilama_dpd,wire_length_um,2.17416e+06
ilama_dpd_131,bench_cycles,103222
ilama_dpd_131,bench_tx_chips_per_cycle,4
ilama_dpd_131,bench_tx_latency_cycles,8
ilama_dpd_131,bench_tx_latency_spread_cycles,0
ilama_dpd_131,cell_area_um2,701026
ilama_dpd_131,core_area_um2,2.92042e+06
ilama_dpd_131,die_area_um2,3.00056e+06
ilama_dpd_131,excepted_endpoints,18890
ilama_dpd_131,exceptions,18
ilama_dpd_131,hold_slack_ns,0.033405
ilama_dpd_131,max_delays_ns,31.2624
ilama_dpd_131,period_ns,7.6312
ilama_dpd_131,power_mw,42.3269
ilama_dpd_131,setup_slack_ns,0.159707
ilama_dpd_131,synth_cells,38011
ilama_dpd_131,timed_endpoints,44258
ilama_dpd_131,wire_length_um,2.17416e+06
ilama_dpd_eco1,bench_cycles,103222
ilama_dpd_eco1,bench_tx_chips_per_cycle,4
ilama_dpd_eco1,bench_tx_latency_cycles,8
ilama_dpd_eco1,bench_tx_latency_spread_cycles,0
ilama_dpd_eco1,cell_area_um2,689223
ilama_dpd_eco1,core_area_um2,2.92042e+06
ilama_dpd_eco1,die_area_um2,3.00056e+06
ilama_dpd_eco1,excepted_endpoints,18966
ilama_dpd_eco1,exceptions,18
ilama_dpd_eco1,hold_slack_ns,0.054724
ilama_dpd_eco1,max_delays_ns,32.0256
ilama_dpd_eco1,period_ns,8.0128
ilama_dpd_eco1,power_mw,42.1827
ilama_dpd_eco1,setup_slack_ns,0.29424
ilama_dpd_eco1,synth_cells,39049
ilama_dpd_eco1,timed_endpoints,44437
ilama_dpd_eco1,wire_length_um,2.17649e+06
ilama_dpd_eco2,bench_cycles,103222
ilama_dpd_eco2,bench_tx_chips_per_cycle,4
ilama_dpd_eco2,bench_tx_latency_cycles,8
ilama_dpd_eco2,bench_tx_latency_spread_cycles,0
ilama_dpd_eco2,cell_area_um2,687235
ilama_dpd_eco2,core_area_um2,2.92042e+06
ilama_dpd_eco2,die_area_um2,3.00056e+06
ilama_dpd_eco2,excepted_endpoints,19022
ilama_dpd_eco2,exceptions,18
ilama_dpd_eco2,hold_slack_ns,0.051436
ilama_dpd_eco2,max_delays_ns,32.0256
ilama_dpd_eco2,period_ns,8.0128
ilama_dpd_eco2,power_mw,39.8448
ilama_dpd_eco2,setup_slack_ns,0.152798
ilama_dpd_eco2,synth_cells,38062
ilama_dpd_eco2,timed_endpoints,44495
ilama_dpd_eco2,wire_length_um,2.16769e+06
ilama_dpd_ref64,bench_cycles,103222
ilama_dpd_ref64,bench_tx_chips_per_cycle,4
ilama_dpd_ref64,bench_tx_latency_cycles,8
ilama_dpd_ref64,bench_tx_latency_spread_cycles,0
ilama_dpd_ref64,cell_area_um2,701449
ilama_dpd_ref64,core_area_um2,2.78126e+06
ilama_dpd_ref64,die_area_um2,2.85949e+06
ilama_dpd_ref64,excepted_endpoints,18846
ilama_dpd_ref64,exceptions,18
ilama_dpd_ref64,hold_slack_ns,0.05214
ilama_dpd_ref64,max_delays_ns,32.0256
ilama_dpd_ref64,period_ns,8.0128
ilama_dpd_ref64,power_mw,39.6535
ilama_dpd_ref64,setup_slack_ns,0.246922
ilama_dpd_ref64,synth_cells,38318
ilama_dpd_ref64,timed_endpoints,44165
ilama_dpd_ref64,wire_length_um,2.16336e+06
