Bin writer of one bin per cycle
===============================

The whole sign-off of r05 left one goal open, the capture rate (0.467 against 1.0 block per cycle), because the bin writer took two cycles per covered bin on its single-port heads-and-tails table. This run took the RTL with the new bin writer (b9602f1) and the walk's earlier table reads (21ec641), with the scan stitch of r06, from synthesis to GDS with ``make check-route THREADS=8`` in 23 minutes, and then through the whole sign-off with ``signoff run signoff/srr.toml --record -j 10`` in 77 minutes.

Cause and fix
-------------

The bin tails (valid bit, tail link and tail draw) moved into 256 register entries, read and written in the same step, so the writer takes one bin per cycle and the next draw in the cycle of the last step. A tail rewrite that meets the new link's write in one link-pool macro waits in a one-entry buffer of that macro (design review DR17 and DR18). The bench's directed case ``binrate.txt`` shows the rate at the ports:

.. code-block:: text

   before  binning: 1088 bins in 2188 cycles, 0.497 bins per cycle
   after   binning: 1088 bins in 1088 cycles, 1.000 bins per cycle
   after   compaction: 47 draws, 170 dirty blocks, 170 cycles of s_axis_tready low, 0 to 0 cycles per draw beyond one per block

A draw tile that followed three or more lone tile ends sent its first block word a cycle late, because the walk asked for the draw's heads and link reads only once the link register was empty, and a full pipeline of tile ends emptied it too late. The walk now asks while the register still holds a tile end that passes into an empty slot in the next cycle, and places a tile end in the cycle its predecessor leaves. The twelve listed misses of ``lone_ends.txt`` are gone. The five six-engine misses of ``engines.txt`` remain. They come from the bank arbitration (one fetch outstanding per engine) and are listed in the interface as a miss of the base revision.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (12ce73a)
     - r07 (21ec641)
   * - Cells after synthesis, registers
     - 70,825, 27,807
     - 79,936, 33,155
   * - Utilization at the floorplan, placed, routed (same outline)
     - 56%, 57.2%, 63%
     - 60%, 61.1%, 67%
   * - Placed slack (clk), after the placement repair
     - +60.8 ps
     - +113.5 ps
   * - Global route over the adjusted capacity
     - 549 tracks
     - 196 tracks on 193 edges, all with free tracks
   * - Final report setup, hold
     - +17.1 ps, +10.0 ps
     - +37.1 ps, +11.7 ps
   * - Sign-off setup (SS), hold (FF)
     - +13.9 ps, +9.7 ps
     - +42.1 ps, +8.7 ps
   * - ECO groups ``bank_grant``, ``hit_decision`` (final report)
     - +110.7 ps, +133.8 ps (sign-off r05)
     - +92.0 ps, +132.7 ps
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass (3 of 3), pass (7 of 7)
   * - IR drop VDD, VSS
     - 1.93%, 1.95%
     - 1.93%, 1.95%
   * - SLVT share
     - 3.6%
     - 3.7% of 129,671 cells
   * - Capture, replay, first word, same bank
     - 0.467, 1.000, 9, 0.923
     - 1.000, 1.000, 9, 0.923
   * - Mutants (all, control)
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst setup path at sign-off runs from a block-store macro's read data to the dictionary's compare register (``u_block_store.g_bank[0].u_high.u_macro/rd_out[33]`` to ``u_dictionary.s5_equal_q[20]``). The worst hold at FF is ``m_core5_tready`` into its output register, as in r05.

Sign-off
--------

.. code-block:: text

   PASS  lock, size, placement, design, structure, bench, grid, coverage, crossings, equiv, rtl
   PASS  parasitics, electrical, slack (36 of 36), corners, lvs, macros, gatesim, power, ir, routing
   PASS  mutants, drc, exceptions, constrained, clocks, sdc
   FAIL  goals        5 of 6 items passed
         fail pending/bench_capture_blocks_per_cycle: nothing fails under the pending row srr:goals:bench_capture_blocks_per_cycle: remove the row
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL srr-base (not signed off): 27 passed; failed: goals

Every goal passed, the die area included (67,161 um2), and the run failed only because the capture goal's pending row was still listed. The row was removed after the run. The mutation test caught 28 of 30 mutants. Mutant 16 (state-store slot bit stuck at 0) is proven invisible at the ports by ``make mutant-proof``. Mutant 17 inverts bit 14 of a new link's word, the next field of a chain end, which the walk never reads; it is new with the bin writer and not proven yet.

Not checked in this run: ``make signoff`` as one command from a clean checkout, which repeats the flow and the sign-off on the committed files.
