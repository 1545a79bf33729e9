# Read the block with the kit's SRAM macros as black boxes
read_verilog -sv -lib <<EOT
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
endmodule
EOT
read_slang ../../rtl/srr_pkg.sv ../../rtl/srr.sv ../../rtl/capture.sv ../../rtl/dictionary.sv ../../rtl/dictionary_index_queue.sv ../../rtl/dictionary_store_queue.sv ../../rtl/block_store.sv ../../rtl/bin_writer.sv ../../rtl/replay_out.sv ../../rtl/replay_walk.sv ../../rtl/passthrough.sv ../../rtl/reset_ctrl.sv ../../rtl/status.sv ../../rtl/table_arbiter.sv ../../rtl/bank_arbiter.sv ../../rtl/clock_gate.sv ../../rtl/sram_64x256.sv ../../rtl/sram_256x128.sv ../../rtl/sram_256x32.sv ../../rtl/models/fakeram7_64x256.sv ../models/asap7_clock_gates.sv --top srr --allow-use-before-declare
hierarchy -top srr

# Find every register that lookup_data reaches through logic alone
select -set cone w:lookup_data %coe*
select -assert-none @cone o:* %i
select -set loads @cone %co1 @cone %d
select -assert-count 2 @loads
select -assert-none @loads t:$dff %d
select -assert-count 2 @loads w:u_dictionary.s1_data_q w:u_dictionary.s1_bucket_q %ci1 %i
select -assert-none @loads %ci1:+[CLK] @loads %d w:u_dictionary.s1_clk %d

# Check that their clock is the one gated by lookup_valid, with scan_en as the test enable
opt_clean
select -assert-any w:u_dictionary.s1_clk %a w:u_dictionary.u_s1_gate.gated_clk %i
select -assert-any w:u_dictionary.u_s1_gate.enable %a w:lookup_valid %i
select -assert-any w:u_dictionary.u_s1_gate.test_enable %a w:scan_en %i
