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
ssu_cone_lock,bench_first_word_cycles,12
ssu_cone_lock,bench_regions_per_kcycle,1000
ssu_cone_lock,bench_regions_per_kcycle_fixed_seeds,668
ssu_cone_lock,bench_regions_per_kcycle_sector_seeds,895
ssu_cone_lock,cell_area_um2,523950
ssu_cone_lock,core_area_um2,2.36441e+06
ssu_cone_lock,die_area_um2,2.41862e+06
ssu_cone_lock,excepted_endpoints,1902
ssu_cone_lock,exceptions,12
ssu_cone_lock,hold_slack_ns,0.082689
ssu_cone_lock,max_delays_ns,7
ssu_cone_lock,period_ns,7.272
ssu_cone_lock,power_mw,66.6531
ssu_cone_lock,setup_slack_ns,0.928877
ssu_cone_lock,synth_cells,22389
ssu_cone_lock,timed_endpoints,31566
ssu_cone_lock,wire_length_um,2.57609e+06
