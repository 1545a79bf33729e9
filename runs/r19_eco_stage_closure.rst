Second ECO stage on the released base
=====================================

Every attempt here starts from the base that r16 signed off and r18 released (layout of 0508934), and from the first ECO's stage on it. The first ECO's stage closed in every attempt: setup +38.1 ps, 179 instances added or moved (0.059%). The figures are the stage's own timing report (``eco/report.tcl``: the routed stage extracted, both corners, the base's final constraints), which is the flow's view, not sign-off's. Runs A to K used four threads and L eight.

Where the room is
-----------------

r17 read the stage's failure as a lack of room beside the bank arbiters. The layout says otherwise. The four arbiters stand at x = 120 to 127 um, y = 117 to 125 um, in a channel 12 um wide between the link macros 4 and 5 (x = 118.1 to 130.1 um, y = 94.5 to 136.5 um). In a 52 x 33 um box around them the standard cells take 16.8% of the area, fill and decap cells 14.3%, and the macros the rest. There are 217 um2 of fill in runs of eight sites or more, against the 46.6 um2 of the 403 new cells.

The cells went far because of the stage's own script. It removed fill only within 2 um of each new cell's target, and then expected the detailed placer to fail if that was too little so that the window could grow. The placer never fails: it takes the nearest free sites, however far they are. In r17, 381 cells were moved more than 12 rows, one of them 48.7 um.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage setup
     - ``bank_grant``
     - ``empty_to_grant``
     - Added or moved
   * - r17
     - as rebased (b4bdd18, 0508934)
     - -528.8 ps
     - -443.9 ps
     - -528.6 ps
     - 653 (0.214%)
   * - A
     - each cell that lands outside its window is placed again in a window twice as wide (748acbd)
     - -85.2 ps
     - -78.6 ps
     - -59.2 ps
     - 910 (0.298%)
   * - B
     - the timing repair may also size the base's logic between registers on the new cells' paths (3d6ee2c)
     - -61.2 ps
     - -56.9 ps
     - -50.8 ps
     - 1,053 (0.344%)
   * - C
     - the patch module synthesized with the empty flags arriving at 150 ps (not kept)
     - -138.8 ps
     - -127.4 ps
     - -114.4 ps
     - 1,758 (0.575%)
   * - D
     - the repair prices area at 20% for 1% of the period (not kept)
     - -63.3 ps
     - -61.8 ps
     - -51.7 ps
     - 1,029 (0.337%)
   * - E
     - the patch module synthesized to 101 ps from its requests to its grants instead of 171 ps (not kept)
     - -133.9 ps
     - -126.1 ps
     - -99.5 ps
     - 892 (0.292%)
   * - G
     - the new cells on the late paths (256 of 403) placed before the rest (not kept)
     - -115.2 ps
     - -104.4 ps
     - -92.2 ps
     - 1,072 (0.351%)
   * - H2
     - the urgent grants built by hand in three levels from the requests, with the ahead terms formed from the pointer registers, and the pointer's next state built by hand (590 new cells, not kept)
     - -524.5 ps (-736 ps before the repair)
     - n/a
     - n/a
     - 1,344 (0.440%)
   * - I
     - square windows, since the channel runs north and south (not kept)
     - -68.4 ps
     - -68.0 ps
     - -52.3 ps
     - 964 (0.315%)
   * - K
     - the repair may resize the registers that launch into those paths, scan flops included (6dbeab3)
     - -57.0 ps
     - -53.0 ps
     - -43.9 ps
     - 1,134 (0.371%)
   * - L
     - the same, with the resized registers kept at LVT as the flow's check of flavours requires (7d7c1d2), at eight threads
     - -52.4 ps
     - -51.2 ps
     - -35.1 ps
     - 1,093 (0.358%)

A first hand-built form like H2's, which kept the patch module's cones for the pointer, had 790 new cells. Before its repair it was at -575 ps, with 674 pins over their slew or capacitance limits. Its end figure is not given here, because a later run used the same build folder while it was still running.

The base was also laid out again with a margin of 180 ps instead of 120 ps on the bank-grant paths. For that run the group also took in the dictionary's candidate registers and the walks' lane clock-gate enables, which the stage's failing paths reach (not kept). The routed base then kept +93.0 ps on ``bank_grant``, against +99.5 ps with 120 ps. Its global-route step fell to -67.4 ps on the group once the margin was released and hold repair had added its buffers, and the routed repair could not win that back. Setup was +29.3 ps and hold +11.3 ps.

Sign-off of run L, and the nets it was built on
-----------------------------------------------

Run L's layout was taken through the final report and GDS, and then through the whole sign-off (``make signoff VARIANT=eco THREADS=8 SIGNOFF_JOBS=8``, without ``--record``):

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
           fail clock_tree: 6 changes: u_block_store.prefetch_busy[0] (added), ... and 1 more
   FAIL  equiv        4 of 6 items passed
           fail registers: 228 of 31797 registers' next states differ from the synthesised netlist: g_engine[0].u_out.held[0], ...
           fail macros: 16 of 2353 macro inputs differ from the synthesised netlist: u_block_store.g_bank[3].u_low.u_macro/addr_in[0], ...
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.035694 ns (at least 0), u_dictionary.s3_candidate_q[7]$_DFF_P_/QN to g_engine[1].u_out.held[2]$_SDFF_PP0_/D; 81 of 66191 endpoints miss, by 1.11 ns in all
   FAIL  rtl          4 of 6 items passed
           fail registers: 208 of 31782 registers' next states differ from the RTL: ...

The run ended ``SIGNOFF FAIL srr-eco (not signed off): 25 passed; failed: equiv, rtl, frozen, slack, record``. The record check compares with the ECO row of release 1.0, so its failure only says that the figures moved.

Sign-off's setup figure is -35.7 ps, 16.7 ps better than the flow's -52.4 ps. Hold, DRC, LVS, IR drop, clocks, bench, coverage and mutants passed.

The project's checks that followed gave these results:

- XCHECK and SCAN passed.
- The first ECO's stage was proven equal to its RTL (``make equivalence-cross-pass``, exit 0).
- The project's equivalence check of the final layout against the ECO revision's RTL found a difference and proved nothing (exit 2). That agrees with sign-off. The excerpt is in ``tools/excerpts/r18_r19_equivalence.txt``.
- ``match_nets.py``, already changed as described below, refused the stage when the checks rebuilt it.

The ``frozen`` failure was a gap in the configuration. The six busy registers that the rebased ECO adds were not among the new flops that the frozen clock tree allows. They are now listed in ``signoff/srr-eco.toml`` (df598b8).

The equivalence failures are a fault of the stage itself. The registers that differ are those that bank 3's grants reach: the urgent and base pointers of bank 3, the return registers, the walks' fetch registers, the reserved-slot counts, and bank 3's macro addresses.

``eco/match_nets.py`` finds the base arbitration's nets by simulating the routed netlist on 256 random words and comparing each net with the arbitration worked out from the same register values. A simulation on words whose bits are mostly 0 or mostly 1 shows that five of the nets it had chosen equal their target only on uniform words:

- the requests of engine 2 at bank 0 and engine 1 at bank 3;
- the grants of engine 2 at bank 1, engine 5 at bank 2 and engine 1 at bank 3.

Each of them is a neighbouring term of the base arbiter. With the pointer held one-hot they still differ on 1 to 232 of 2,048 words. Every stage in the table above was built on these nets, so its timing is that of a layout that is not equal to the ECO's RTL.

``match_nets.py`` now adds five rounds on biased words and keeps only the nets that match in all six (cee94ed). On this base it drops the five nets and then stops: the grants of engine 5 at bank 2 and of engine 1 at bank 3 have no net of their own in the routed base, because synthesis and repair folded them into the logic that reads them. The masking of base grants that the stage relies on cannot be done there. A base that keeps the arbiters' grant nets, in synthesis and in every repair, would be the first step of any later attempt.

What limits the stage
---------------------

Run L's failing ends fall into three classes, each about 50 ps short:

- the engines' reserved-slot counts (``g_engine[*].u_out.held``), at -51.2 ps;
- the walks' lane clock-gate enables, at -52.4 ps;
- the bank macros' addresses, at -43.4 ps.

Each path runs from a walk's fetch register, a lane's return register or the dictionary's candidate register:

- through the base's bank decode, with the requests about 190 to 200 ps after the launch clock;
- through the urgent round robin and the masked grant, about 210 ps. The base's own arbiter takes about 55 ps there, an estimate from the base's slack on the same ends;
- through 13 to 14 levels of the base's read sharing, slot reservation and count, about 400 ps.

The launch clock also arrives about 66 ps after the capture clock. So the ECO costs about 150 ps on paths where the base keeps 99.5 ps.

The variations of the patch logic (C, E, H2) each made the stage worse, because more cells, or cells with more loads on the requests, spread further along the channel. Placing the late cells first (G) did not help either. The repair closes about 265 ps of the routed stage's miss by sizing (L: from -319.0 ps to -52.4 ps), and on routed wires it adds no buffers or rebuilt logic.

Three well-founded kinds of attempt have missed the stage:

- room for the cells (A, G, I);
- the logic's form (C, E, H2);
- the repair's reach (B, D, K, L), with the base's own margin besides.

It therefore stays in ``signoff/pending`` with its best figure: -52.4 ps in the flow and -35.7 ps at sign-off (L), on a layout that is not equal to the RTL. Meeting it needs the grant nets kept in the base, and then one of these:

- a floorplan that gives the arbiters more than the 12 um channel;
- an urgent decision that is registered, which would be a change of the ECO's RTL and of its wait bounds;
- a base whose post-grant logic is shorter.

Each of these changes the base or the ECO's function, and none was made here.
