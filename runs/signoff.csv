name,figure,value
srr-base,bench_capture_blocks_per_cycle,0.467
srr-base,bench_replay_beats_per_cycle,1
srr-base,bench_samebank_beats_per_cycle,0.923
srr-base,bench_tile_first_beat_cycles,9
srr-base,cell_area_um2,19011
srr-base,core_area_um2,64927
srr-base,die_area_um2,67161.1
srr-base,excepted_endpoints,0
srr-base,exceptions,2
srr-base,hold_slack_ns,0.00969
srr-base,period_ns,0.851
srr-base,power_mw,154.154
srr-base,setup_slack_ns,0.013893
srr-base,synth_cells,70800
srr-base,timed_endpoints,118780
srr-base,wire_length_um,1.40678e+06
