First placement of the whole block
==================================

The depth-7 netlist was floorplanned and placed with the project flow (``make place``). The floorplan took 13,642 um2 of standard cells at their scan-flop size and 21,570 um2 of macros, and sized the core at 224.316 x 280.800 um (aspect 1.252, 55.9% utilization) in a die of 228.636 x 285.120 um. After placement and repair the utilization was 57.9%.

Setup at the slow corner with ideal clocks was -69.3 ps on ``clk`` (TNS -457 ps over 20 endpoints) and -52.8 ps on ``fabric_clk``. The fabric registers themselves had 126 ps to spare and the ``l2_out`` ports 187 ps: the fabric miss is a scan output.

.. code-block:: text

   -69.3 g_engine[1].u_walk.walk_state[1]   -> u_bin_writer.g_link[6].u_sram.u_macro/addr_in[6]
   -60.5 g_engine[5].u_out.skid_data[75]    -> scan_out[15]
   -52.8 u_passthrough.stage2_tag[63]       -> scan_out[17]
   -31.3 u_block_store.g_bank[0].u_low.u_macro/rd_out[44] -> u_dictionary.s5_equal_q
   -30.8 u_dictionary.s3_candidate_bank_q[0] -> u_block_store.g_bank[2].u_high.u_macro/wd_in[53]
   -29.4 g_engine[2].u_walk.fetch_version[6] -> g_engine[4].u_out.used[2]
    -9.2 g_engine[4].u_walk.walk_state[1]   -> u_bin_writer.u_heads.u_macro/addr_in[6]
    -7.5 u_dictionary.hits_q[14]            -> u_dictionary.hits_q[14]

Diagnosis:

- The engines' table requests are decoded from the walk state and cross the arbiter and the macro address multiplexer in one cycle, over the long wire from the engine to the link column. The requests must come straight from flops.
- Scan chains were stitched by location but ended wherever the walk through the flops ended, so the last flop drives a wire across the die to its ``scan_out`` pin, which has half the period as its budget in functional mode too. The fabric chains end in the north and south bands, far from the west edge.
- The dictionary compares the block store's output after a four-way bank multiplexer, and its write queue selects 256 bits of write data by the bank that the current read uses.
- The bank-grant path (an engine's fetch version, the same-version compare across engines, the round-robin arbiter and the grant into the prefetch reservation counter) misses by 29 ps, where the plan needs 60 ps to spare for the second ECO.

The fixes are RTL changes in the walk, the block store and the dictionary, and a stitch order and pin placement that end each chain at its pin. This run used working copies of the dictionary and of the capture unit that were committed later with changes, so its figures are a trial and not a record of a commit.
