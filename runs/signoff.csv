name,figure,value
ssu,bench_first_word_cycles,12
ssu,bench_regions_per_kcycle,1000
ssu,bench_regions_per_kcycle_fixed_seeds,668
ssu,bench_regions_per_kcycle_sector_seeds,895
ssu,cell_area_um2,521836
ssu,core_area_um2,2.36441e+06
ssu,die_area_um2,2.41862e+06
ssu,excepted_endpoints,1902
ssu,exceptions,12
ssu,hold_slack_ns,0.06811
ssu,max_delays_ns,7
ssu,period_ns,7.272
ssu,power_mw,55.803
ssu,setup_slack_ns,0.775409
ssu,synth_cells,20657
ssu,timed_endpoints,31710
ssu,wire_length_um,2.66804e+06
ssu512,bench_first_word_cycles,12
ssu512,bench_regions_per_kcycle,1000
ssu512,bench_regions_per_kcycle_fixed_seeds,668
ssu512,bench_regions_per_kcycle_sector_seeds,895
ssu512,cell_area_um2,526486
ssu512,core_area_um2,3.1723e+06
ssu512,die_area_um2,3.23506e+06
ssu512,excepted_endpoints,1904
ssu512,exceptions,12
ssu512,hold_slack_ns,0.07999
ssu512,max_delays_ns,7
ssu512,period_ns,7.272
ssu512,power_mw,64.5845
ssu512,setup_slack_ns,0.184105
ssu512,synth_cells,20738
ssu512,timed_endpoints,31925
ssu512,wire_length_um,2.70467e+06
ssu_idle,bench_first_word_cycles,12
ssu_idle,bench_regions_per_kcycle,1000
ssu_idle,bench_regions_per_kcycle_fixed_seeds,668
ssu_idle,bench_regions_per_kcycle_sector_seeds,895
ssu_idle,cell_area_um2,521836
ssu_idle,core_area_um2,2.36441e+06
ssu_idle,die_area_um2,2.41862e+06
ssu_idle,excepted_endpoints,1902
ssu_idle,exceptions,12
ssu_idle,hold_slack_ns,0.06811
ssu_idle,max_delays_ns,7
ssu_idle,period_ns,7.272
ssu_idle,power_mw,23.4607
ssu_idle,setup_slack_ns,0.775409
ssu_idle,synth_cells,20657
ssu_idle,timed_endpoints,31710
ssu_idle,wire_length_um,2.66804e+06
ssu_wide,bench_first_word_cycles,12
ssu_wide,bench_regions_per_kcycle,1000
ssu_wide,bench_regions_per_kcycle_fixed_seeds,668
ssu_wide,bench_regions_per_kcycle_sector_seeds,895
ssu_wide,cell_area_um2,522277
ssu_wide,core_area_um2,2.31909e+06
ssu_wide,die_area_um2,2.37489e+06
ssu_wide,excepted_endpoints,1904
ssu_wide,exceptions,12
ssu_wide,hold_slack_ns,0.077779
ssu_wide,max_delays_ns,7
ssu_wide,period_ns,7.272
ssu_wide,power_mw,56.187
ssu_wide,setup_slack_ns,0.426952
ssu_wide,synth_cells,20657
ssu_wide,timed_endpoints,31711
ssu_wide,wire_length_um,2.62001e+06
ssu_wide_idle,bench_first_word_cycles,12
ssu_wide_idle,bench_regions_per_kcycle,1000
ssu_wide_idle,bench_regions_per_kcycle_fixed_seeds,668
ssu_wide_idle,bench_regions_per_kcycle_sector_seeds,895
ssu_wide_idle,cell_area_um2,522277
ssu_wide_idle,core_area_um2,2.31909e+06
ssu_wide_idle,die_area_um2,2.37489e+06
ssu_wide_idle,excepted_endpoints,1904
ssu_wide_idle,exceptions,12
ssu_wide_idle,hold_slack_ns,0.077779
ssu_wide_idle,max_delays_ns,7
ssu_wide_idle,period_ns,7.272
ssu_wide_idle,power_mw,24.2154
ssu_wide_idle,setup_slack_ns,0.426952
ssu_wide_idle,synth_cells,20657
ssu_wide_idle,timed_endpoints,31711
ssu_wide_idle,wire_length_um,2.62001e+06
