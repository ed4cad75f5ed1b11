name,figure,value
ssu,bench_first_word_cycles,12
ssu,bench_regions_per_kcycle,1000
ssu,bench_regions_per_kcycle_fixed_seeds,668
ssu,bench_regions_per_kcycle_sector_seeds,895
ssu,cell_area_um2,523950
ssu,core_area_um2,2.36441e+06
ssu,die_area_um2,2.41862e+06
ssu,excepted_endpoints,1900
ssu,exceptions,12
ssu,hold_slack_ns,0.082689
ssu,max_delays_ns,7
ssu,period_ns,7.272
ssu,power_mw,66.6523
ssu,setup_slack_ns,0.928907
ssu,synth_cells,22395
ssu,timed_endpoints,31557
ssu,wire_length_um,2.57572e+06
