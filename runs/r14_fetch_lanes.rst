Two fetch lanes and the start hold
==================================

Release 1.0 listed six-engine misses in both revisions: in the bench's six-engine case (``engines.txt``) five block words of the base revision and eleven of the ECO revision came a cycle late, each early in an engine's first token of a segment. Each engine had one block fetch outstanding, so a fetch that waited on a busy bank held back the engine's next fetches to free banks.

Two lanes alone
---------------

Each engine now has two fetch ports, lane 0 and lane 1, reserves prefetch slots in token order and takes each lane's returns into that lane's slots (Malaga-SRR plan, Replay fetch). Six segments were added to ``engines.txt`` in which all six engines start 32-block tokens at once in ascending versions, 8 of each engine's versions in every bank, one seed per segment. With the lanes alone, at depth 7, the review run found 19 words a cycle late, every one between words 5 and 13 of an engine's first token:

.. code-block:: text

   engines.txt: segment 16, core1: word 7 of draw 0's token, block 3 bits [127:0] of tile 5 (bin 0x0e, line 26982) at edge 19 ...
   engines.txt: segment 28, core5: word 7 of draw 13's token, block 2 bits [127:0] of tile 1 (bin 0xd0, line 51013) ...
   engines.txt: segment 33, core2: word 13 of draw 8's token, block 5 bits [127:0] of tile 1 (bin 0x8b, line 60636) ...

A trace of engine 1 in segment 16 showed the cause. Its third version (bank 3) waited three cycles in lane 1 while other engines took bank 3, and its fourth version was in bank 3 too, so it waited in the stage. At a token's start an engine loads a fetch every cycle but sends a block every two, so six engines that start together ask for up to six reads per cycle against four banks, and the first blocks have only a cycle or two of slack. Later blocks were never late.

The start hold
--------------

When no block word has been sent since the link's last cycle without a word, the output now holds a token's mask word until the token's first blocks are in the buffer. The kind and field words are not held, so the first-word latency stays at 9 cycles, and a token inside a running stream is never held.

.. list-table::
   :header-rows: 1

   * - RTL (depth 7)
     - Six-engine words late, base
     - Six-engine words late, ECO revision
   * - One fetch per engine (release 1.0), 27 segments
     - 5
     - 11
   * - One fetch per engine and a hold of three blocks (at the first block word), 33 segments
     - 5 (inside tokens too, at blocks 10 and 20)
     - not run
   * - Two lanes, no hold, 33 segments
     - 19
     - not run
   * - Two lanes, hold of three blocks, 33 segments
     - 0
     - 1 (segment 32, block 4)
   * - Two lanes, hold of four blocks, 33 segments
     - 0
     - 0

Neither change is enough alone: the hold on the old fetch left words late inside tokens, where only the lanes help. The hold was set at four blocks because at three the ECO revision's bank priority, which serves engines with empty buffers first, left one word late. The counts come from the bench's review run on ``engines.txt`` with an empty known-miss list, the list grown by one finding at a time until the run passed.

Depth and size
--------------

Synthesis of the two-lane RTL gave 86,589 cells at ``PREFETCH_DEPTH`` 7 and 83,979 at depth 6 (31,757 registers), so the depth is 6, the nearer to 85,000. The six-engine rate at each depth, from the same method, is in the plan (Replay fetch): more than 400 late words at depths 1 and 2, 21 at depth 4, none at 6 and 7. The workload's slowest engine gives 0.550, 0.871, 0.999, 1.000 and 1.000 words per cycle at depths 1, 2, 4, 6 and 7.

At depth 6, with both known-miss lists empty, ``make bench`` passed all 16 bench items and coverage (3 of 3) for the base revision, and ``make bench VARIANT=eco`` the same for the ECO revision. The workload figures stay at 1.000 (replay), 1.000 (capture) and 9 cycles. The same-bank rate, which has no goal, fell from 0.923 to 0.798 in the base revision and is 0.945 in the ECO revision, because the hold delays each stream's first block word while the one bank that every engine waits on fills the buffers.

ECO priority and its case
-------------------------

The second ECO's patch was rebased onto the two-lane RTL. It keeps the requirement's rule: an engine is urgent while no block is held and none is on its way. Its first draft, an engine empty at its head, was found by the design review (DR24) to depart from that rule. On the rebased ECO RTL every bench run passed with the wait check, the longest wait 6 edges in run ``basic``.

The ECO bench's priority case had let engines 1 to 5 fill their buffers and stop. With the lanes and the hold, the base RTL passed it too, so the case no longer told the two revisions apart. Engines 1 to 5 now take a word every fourth edge, so they hold blocks and still ask bank 0 for 0.625 reads per cycle, more than engine 0 leaves free (every third edge also separates the revisions, every fifth does not). The ECO bench now fails the base RTL in ``basic`` on a wait of 4 edges and in ``hand`` on the versions-allocated word, and passes the ECO RTL.
