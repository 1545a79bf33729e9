name,figure,value
srr-base,bench_capture_blocks_per_cycle,1
srr-base,bench_replay_beats_per_cycle,1
srr-base,bench_samebank_beats_per_cycle,0.968
srr-base,bench_tile_first_beat_cycles,9
srr-base,cell_area_um2,22192.8
srr-base,core_area_um2,69449
srr-base,die_area_um2,71758.9
srr-base,excepted_endpoints,0
srr-base,exceptions,2
srr-base,hold_slack_ns,0.009461
srr-base,period_ns,0.851
srr-base,power_mw,155.879
srr-base,setup_slack_ns,0.008166
srr-base,synth_cells,84258
srr-base,timed_endpoints,135070
srr-base,wire_length_um,1.49446e+06
srr-eco,bench_capture_blocks_per_cycle,1
srr-eco,bench_replay_beats_per_cycle,1
srr-eco,bench_samebank_beats_per_cycle,0.989
srr-eco,bench_tile_first_beat_cycles,9
srr-eco,cell_area_um2,22271.2
srr-eco,core_area_um2,69449
srr-eco,die_area_um2,71758.9
srr-eco,excepted_endpoints,0
srr-eco,exceptions,2
srr-eco,hold_slack_ns,0.009461
srr-eco,period_ns,0.851
srr-eco,power_mw,156.047
srr-eco,setup_slack_ns,0.007334
srr-eco,synth_cells,84678
srr-eco,timed_endpoints,135254
srr-eco,wire_length_um,1.50588e+06
