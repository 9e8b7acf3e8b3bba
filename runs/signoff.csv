name,figure,value
ddc_pool,bench_aggregate_msps,46.08
ddc_pool,bench_latency_clocks,28
ddc_pool,bench_steady_from_ns,59800
ddc_pool,bench_steady_to_ns,80627
ddc_pool,cell_area_um2,817500
ddc_pool,core_area_um2,2.71944e+06
ddc_pool,die_area_um2,2.79291e+06
ddc_pool,excepted_endpoints,10702
ddc_pool,exceptions,21
ddc_pool,hold_slack_ns,0.030212
ddc_pool,max_delays_ns,77.234
ddc_pool,period_ns,7.234
ddc_pool,power_mw,37.133
ddc_pool,setup_slack_ns,0.220203
ddc_pool,synth_cells,40608
ddc_pool,timed_endpoints,27763
ddc_pool,wire_length_um,2.29413e+06
ddc_pool-rev2,bench_aggregate_msps,46.08
ddc_pool-rev2,bench_latency_clocks,28
ddc_pool-rev2,bench_steady_from_ns,59800
ddc_pool-rev2,bench_steady_to_ns,80627
ddc_pool-rev2,cell_area_um2,817500
ddc_pool-rev2,core_area_um2,2.71944e+06
ddc_pool-rev2,die_area_um2,2.79291e+06
ddc_pool-rev2,excepted_endpoints,10704
ddc_pool-rev2,exceptions,21
ddc_pool-rev2,hold_slack_ns,0.030379
ddc_pool-rev2,max_delays_ns,77.234
ddc_pool-rev2,period_ns,7.234
ddc_pool-rev2,power_mw,37.141
ddc_pool-rev2,setup_slack_ns,0.168092
ddc_pool-rev2,synth_cells,40725
ddc_pool-rev2,timed_endpoints,27745
ddc_pool-rev2,wire_length_um,2.29756e+06
