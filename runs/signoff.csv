name,figure,value
yalu_mbu,bench_age_seal_to_beat_cycles,9
yalu_mbu,bench_burst_appends_per_cycle,7.96
yalu_mbu,bench_burst_updates_per_cycle,1
yalu_mbu,bench_cycles,16384
yalu_mbu,bench_hot_group_updates_per_cycle,0.8003
yalu_mbu,bench_hot_pair_updates_per_cycle,1
yalu_mbu,bench_updates_per_cycle,1
yalu_mbu,cell_area_um2,24233.6
yalu_mbu,core_area_um2,82889
yalu_mbu,die_area_um2,85466.3
yalu_mbu,excepted_endpoints,70496
yalu_mbu,exceptions,15
yalu_mbu,hold_slack_ns,0.00194
yalu_mbu,max_delays_ns,14.943
yalu_mbu,period_ns,0.943
yalu_mbu,power_mw,178.357
yalu_mbu,setup_slack_ns,-0.091668
yalu_mbu,synth_cells,134496
yalu_mbu,timed_endpoints,170972
yalu_mbu,wire_length_um,1.56564e+06
yalu_mbu-eco,bench_age_seal_to_beat_cycles,9
yalu_mbu-eco,bench_burst_appends_per_cycle,7.96
yalu_mbu-eco,bench_burst_updates_per_cycle,1
yalu_mbu-eco,bench_cycles,16384
yalu_mbu-eco,bench_hot_group_updates_per_cycle,0.8003
yalu_mbu-eco,bench_hot_pair_updates_per_cycle,1
yalu_mbu-eco,bench_updates_per_cycle,1
yalu_mbu-eco,cell_area_um2,24244
yalu_mbu-eco,core_area_um2,82889
yalu_mbu-eco,die_area_um2,85466.3
yalu_mbu-eco,excepted_endpoints,70524
yalu_mbu-eco,exceptions,15
yalu_mbu-eco,hold_slack_ns,0.002864
yalu_mbu-eco,max_delays_ns,14.943
yalu_mbu-eco,period_ns,0.943
yalu_mbu-eco,power_mw,178.381
yalu_mbu-eco,setup_slack_ns,-0.078842
yalu_mbu-eco,synth_cells,134990
yalu_mbu-eco,timed_endpoints,171032
yalu_mbu-eco,wire_length_um,1.56674e+06
