One-cycle core reset, small tokens and the four-state run
=========================================================

This run mended one RTL fault, added a rate test for a second that three changes of the fetch did not mend, and rebuilt the four-state run. No layout was made here (run r24 lays out the result).

One-cycle core reset
--------------------

The specification's bench now gives one-cycle core resets at each of the 64 edges after the first draw of ``basic.txt`` in its ``reset_core`` run. On the RTL of edb2b5a it failed at the reset 52 edges after the draw, on seeds 1 to 3:

.. code-block:: text

   error run: run test=reset_core,seed=3 of srr_tb does not pass: BENCH FAIL status word 2 (case line 79):
     expected 0 00000000000000000000000000000005, actual 0 00000000000000000000000000000000

The input port's valid flop in ``capture.sv`` had no reset. While the port is closed it holds by ``port_valid & skid_valid & !word_take``. A reset one cycle long clears the skid only at the second edge, after the flop has seen the skid full, so the flop stayed set. After the reset its abandoned word moved into the skid, and the parser took it as word 0 of a packet and dropped every word up to the next ``tlast``, which was the first real packet: the configuration was lost, or a pass whose completion never came. Resets of two cycles or more also act at the third edge and cleared it. 6cee221 resets the flop with the core reset, as the skid's valid is reset. The other registers that hold a port's traffic were read: the tile-request port's valid and the core link's skid reset with the core, and the status stream's and core links' ``tvalid`` close on ``rst_n`` itself. The ``reset_core`` run then passed (7.9 s, seed 3), and so did the whole bench of both revisions with their coverage.

Small tokens from six engines
-----------------------------

In ``engines.txt`` each draw so far wrote one token's changed blocks, so a token's versions were consecutive and spread over the four block-store banks. Segments 37 to 39 (dcea23f) give each engine one bin in rows 0 to 5. Row 0 holds one draw of 32 fresh blocks and rows 1 to 5 three draws of 3 to 8 random blocks each, so a token carries the changed blocks of three draws, in ascending versions whose consecutive blocks can share a bank. Both revisions send block words late there, each 1 to 3 idle cycles after a word of the same token:

.. code-block:: text

   engines.txt: segment 38, core1: word 47 of draw 27's token, block 22 bits [127:0] of tile 3 (bin 0x22, line 80465)
     at edge 225 after its request, 2 cycles after word 46 of draw 27's token, ...
   engines.txt: segment 38, core5: word 49 of draw 57's token, block 25 bits [127:0] of tile 4 (bin 0x3a, line 80475)
     at edge 192 after its request, 4 cycles after word 48 of draw 57's token, ...

The seed of the block sets was picked among 24 salted seeds and four named ones as one on which both revisions miss. To judge a change of the fetch on more than one seed, each of the 28 sets was played alone (``+test=review +case=...``) on copies of the RTL, with every finding listed as a known miss in turn until the run passed, so that each count is the number of late words of that set. The copies were not kept.

.. list-table::
   :header-rows: 1

   * - RTL
     - Late words over 28 sets
     - Sets with none
   * - Base revision, ``PREFETCH_DEPTH`` 6
     - 75
     - 7
   * - ECO revision, depth 6
     - 100
     - 6
   * - 1: lanes chosen by bank, each lane with its own slots and stage, and an order queue of lanes, so that later blocks of other banks are fetched while a second block of one bank waits (base / ECO)
     - 78 / 73
     - 7 / 6
   * - 2: the second block of a bank loads into its port at once and asks for the bank when the first is granted (base)
     - 81
     - 4
   * - 3: a stream's first mask word held until 5 or 6 blocks are buffered, in place of 4 (base)
     - 96 / 91
     - 5 / 5
   * - Base revision at depth 7, for comparison
     - 37
     - 16

A trace of change 1 in segment 38 showed its late words at the ends of runs of one bank in one token, while three or four engines asked that bank for reads at once, so that the engine's next read of the bank came three to four cycles after its last. Change 1 removes the wait of a later block behind a blocked one, which the first analysis had named as the cause, but it leaves these runs as slow and splits the buffer between the lanes. At depth 7 it also missed the shared reads of segment 35, which the RTL of 1.1 passes. None of the three changes was kept. What limits the rate is the bank's round robin among engines against a buffer of six blocks. Depth 7 halves the late words but is further from the size estimate (86,589 cells against 83,961 at depth 6), and priority for an engine whose buffer is empty is the second ECO's change. The late words stand in both known-miss lists and in ``signoff/pending`` as ``six_engine_small_tokens``, and the interface now names tokens whose blocks come from one draw in its rate promise (11765fa).

Four-state run
--------------

The old four-state run drove 600 cycles of random words, requests and readies after an 8-cycle reset. About 260 of them fell in the reset sweep, a packet began with a pass header one time in 256, and replay opens only after a pass completes, so it saw the outputs at their reset values and an idle ``s_axis_tready``. It now plays ``hand_basic.txt`` three times with random ``tready`` on the status stream and all six core links: after power-up, with a core reset 100 cycles after the first draw of 64 bins or more, and again from the configuration packets (fc65523, 410b0d6). It also found that the kit's 256x32 model is an empty box and that its models OR a write into the old word, so it uses copies that replace the word. On the RTL of 6cee221, seed 1, for both revisions:

.. code-block:: text

   xcheck: 4720 edges checked, 0 with an unknown control output
   xcheck: before the reset: 6 status records, 13 requests taken, core link words 227 4 148 4 72 69
   xcheck: after  the reset: 4 status records, 8 requests taken, core link words 148 2 74 2 72 69
   XCHECK PASS

It was seen to fail on an empty case file (every count requirement, exit 2), on a copy of the RTL without the reset of ``m_status_tlast`` (unknown at 600 edges), and with the reset 2 cycles after the draw, when the bin writer was still idle. Engines 1 and 3 send only 2 to 4 words in it.
