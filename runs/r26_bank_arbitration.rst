Bank arbitration and the six-engine rate on small tokens
========================================================

This run looked again for the cause of the late block words of segments 37 to 39 of ``engines.txt`` (run r23), on copies of the RTL in simulation only. No layout and no sign-off were made, and the RTL and the layouts of r24 and r25 are unchanged.

Block sets
----------

The 28 block sets of r23 were joined by 40 more, each made by the case generator with another salt of the segments' seed, so that a change is judged on 68 sets. Each set was played alone in the bench's ``review`` run, with every finding listed as a known miss in turn until the run passed, so that each count is the number of late words of that set. No run failed on anything else.

Trace
-----

A monitor on a copy of the RTL of 6cee221 printed, at each gap in an engine's stream, the cycles before it. In the base's first finding on one of the named sets (segment 38, core 3), the token holds three consecutive blocks in bank 0. Only one of them can wait at a time, because the engine's two fetches never wait on one bank, and the bank grants one read in each cycle to the four engines that wait on it in turn:

.. code-block:: text

   cycle  blocks  lane 0   lane 1   waiting at bank 0  granted
   35636  2       -        bank 0   4                  engine 1
   35637  2       -        bank 0   3                  engine 2
   35638  2       -        bank 0*  3                  engine 3
   35639  2       bank 0   -        4                  engine 4
   35640  1       bank 0   -        4                  engine 5
   35641  2       bank 0   -        4                  engine 0
   35642  1       bank 0   -        4                  engine 2
   35643  1       bank 0*  -        3                  engine 3
   35644  0       -        bank 0   3                  engine 4

(* granted.) Bank 0 is read in every cycle, while the other three banks have at most one request. Engine 3 waits five cycles for each read and sends one block every two, so its buffer runs empty and its next block word comes three cycles late. The other engines that wait on bank 0 hold blocks enough to wait longer.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - RTL (copy)
     - Late words over 68 sets, base
     - Sets with none
     - ECO revision
     - Sets with none
   * - 6cee221 as laid out
     - 212
     - 17
     - 244
     - 13
   * - A: each bank's round robin over the twelve fetch ports, and both fetches of an engine may wait on one bank (in the ECO revision, with the second ECO's priority for both ports of an engine whose buffer is empty)
     - 93
     - 27
     - 84
     - 28
   * - A, with a start hold of 3 or 5 blocks in place of 4
     - 92 / 81
     - 30 / 31
     - not run
     -
   * - B: A, and the next slot taken by either free lane, with the slot carried to its return (a model in simulation only)
     - 92
     - 27
     - not run
     -
   * - C: B, and each bank grants first the ports whose slot is nearest the engine's read slot, with the round robin among equal ones
     - 4
     - 66
     - not run
     -
   * - D: B, and a port asks for its bank only while its slot is fewer than K slots from the read slot
     - K = 5: 229; K = 4: 2,583; K = 3 or 2: every set hung (no transfer for 20,000 cycles), since the start hold waits for four blocks
     - 7 at K = 5
     - not run
     -

In the set of the committed case, A sends 5 words late in the base (4 before) and 2 in the ECO revision (7 before), and C sends none. A synthesized to 84,570 cells, against 84,829 for 6cee221, and a trial layout of A routed with no router violation, setup +27.7 ps and hold +11.0 ps in the flow's final report, and the bank-grant group at +136 ps at global route.

Finding
-------

The banks give reads enough. With the grants ordered by how soon each block is needed (C), 66 of 68 sets pass and 4 words come late. The late words come from the order of the grants. The round robin that the requirements give the base's arbiters serves an engine with a run of one bank once in every turn of the engines that wait there, however full their buffers are, and the second ECO's rule grants first to an engine only once its buffer is empty, when its next block word is already late. A changes the round robin from engines to ports, so that an engine with two blocks of one bank gets two turns, and it halves the late words in the base and takes three quarters off in the ECO revision, but it leaves them. B shows that the lane of the next slot is not what limits the rate, and D that holding requests back wastes reads that the banks have to spare.

Nothing was changed in the design. C replaces the round robin that the requirements state for the base's arbiters, and it would also take over most of the second ECO's change, so it needs the customer's decision. A keeps a round robin, but it changes the arbiters and the grant nets that the second ECO finds and edits on the routed base, so that ECO's patch, its netlist edit and its proofs would have to be built again, and it still misses. The misses stay listed in both known-miss lists and in ``signoff/pending``, whose reason now names the arbitration.
