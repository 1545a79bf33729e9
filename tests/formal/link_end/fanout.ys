# Link-pool fan-out in the block

read_slang --keep-hierarchy --allow-use-before-declare ../../../rtl/srr_pkg.sv ../../../rtl/clock_gate.sv ../../../rtl/sram_64x256.sv ../../../rtl/sram_256x32.sv ../../../rtl/sram_256x128.sv ../../../rtl/table_arbiter.sv ../../../rtl/bank_arbiter.sv ../../../rtl/reset_ctrl.sv ../../../rtl/capture.sv ../../../rtl/dictionary_index_queue.sv ../../../rtl/dictionary_store_queue.sv ../../../rtl/dictionary.sv ../../../rtl/block_store.sv ../../../rtl/bin_writer.sv ../../../rtl/replay_walk.sv ../../../rtl/replay_out.sv ../../../rtl/status.sv ../../../rtl/passthrough.sv ../../../rtl/srr.sv ../../../rtl/models/fakeram7_64x256.sv ../../models/asap7_clock_gates.sv fakeram7_256x32.sv fakeram_256x128.sv --top srr
hierarchy -top srr

# List the drivers and the loads of the link words and of the links
select -list srr/w:link_read_data %ci1 srr/w:* %d
select -list srr/w:link_read_data %co1 srr/w:* %d
select -list srr/w:link_read_link %ci1 srr/w:* %d
select -list srr/w:link_read_link %co1 srr/w:* %d

# Check that one bin writer drives the words and only the six walks take them
select -assert-count 1 srr/t:bin_writer*
select -assert-count 1 srr/w:link_read_data %ci1 srr/w:* %d
select -assert-count 1 srr/w:link_read_data %ci1 srr/t:bin_writer* %i
select -assert-count 6 srr/w:link_read_data %co1 srr/w:* %d
select -assert-count 6 srr/w:link_read_data %co1 srr/t:replay_walk* %i

# Check that the walks drive the links and only the bin writer takes them
select -assert-count 6 srr/w:link_read_link %ci1 srr/w:* %d
select -assert-count 6 srr/w:link_read_link %ci1 srr/t:replay_walk* %i
select -assert-count 1 srr/w:link_read_link %co1 srr/w:* %d
select -assert-count 1 srr/w:link_read_link %co1 srr/t:bin_writer* %i

# Check that no output of a walk follows its inputs in the same cycle, so that no link passes back
# in the cycle of its word. The slot reservation is the one exception: it follows the fetch
# grants and the output unit's slot_free and next_lane, which no link word reaches in a cycle.
select -assert-none replay_walk*/i:link_read_data %co*:-$dff,$dffe,$sdff,$sdffe,$adff,$ff replay_walk*/o:* %i
select -assert-none replay_walk*/o:* %ci*:-$dff,$dffe,$sdff,$sdffe,$adff,$ff replay_walk*/i:* %i replay_walk*/i:fetch_grant replay_walk*/i:slot_free replay_walk*/i:next_lane %u %u %d
