name,figure,value
srr-base,bench_capture_blocks_per_cycle,1
srr-base,bench_replay_beats_per_cycle,1
srr-base,bench_samebank_beats_per_cycle,0.798
srr-base,bench_tile_first_beat_cycles,9
srr-base,cell_area_um2,22306.8
srr-base,core_area_um2,69449
srr-base,die_area_um2,71758.9
srr-base,excepted_endpoints,0
srr-base,exceptions,2
srr-base,hold_slack_ns,0.00949
srr-base,period_ns,0.851
srr-base,power_mw,156.992
srr-base,setup_slack_ns,0.032558
srr-base,synth_cells,84804
srr-base,timed_endpoints,135054
srr-base,wire_length_um,1.51861e+06
srr-eco,bench_capture_blocks_per_cycle,1
srr-eco,bench_replay_beats_per_cycle,1
srr-eco,bench_samebank_beats_per_cycle,0.945
srr-eco,bench_tile_first_beat_cycles,9
srr-eco,cell_area_um2,22402.2
srr-eco,core_area_um2,69449
srr-eco,die_area_um2,71758.9
srr-eco,excepted_endpoints,0
srr-eco,exceptions,2
srr-eco,hold_slack_ns,0.00949
srr-eco,period_ns,0.851
srr-eco,power_mw,157.158
srr-eco,setup_slack_ns,0.032119
srr-eco,synth_cells,84746
srr-eco,timed_endpoints,135214
srr-eco,wire_length_um,1.52943e+06
