name,figure,value
ssu,bench_first_word_cycles,12
ssu,bench_regions_per_kcycle,1000
ssu,bench_regions_per_kcycle_fixed_seeds,668
ssu,bench_regions_per_kcycle_sector_seeds,895
ssu,cell_area_um2,512223
ssu,core_area_um2,2.35473e+06
ssu,die_area_um2,2.42367e+06
ssu,excepted_endpoints,1900
ssu,exceptions,12
ssu,hold_slack_ns,0.064892
ssu,max_delays_ns,7
ssu,period_ns,7.272
ssu,power_mw,64.1352
ssu,setup_slack_ns,0.880237
ssu,synth_cells,22366
ssu,timed_endpoints,31557
ssu,wire_length_um,2.49687e+06
