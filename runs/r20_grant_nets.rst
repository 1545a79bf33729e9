Base that keeps the bank grants, and the second ECO on it
=========================================================

Run r19 showed that the second ECO's stage masks each of the base's 24 bank grants at the net where the base forms it. In the released base, synthesis and repair had folded two of these grants into the logic that reads them. The base now keeps them:

- synthesis holds the 24 nets ``u_block_store.bank_grant[*]`` with ``set_dont_touch`` (1869ee7);
- the layout marks them so that no repair touches them once the floorplan's repair is done (2f15adb);
- the ECO stages may still edit them (2d1df0a).

The same change also did two more things. First, the bank-grant margin now starts at the dictionary's candidate registers too: that register's read of a bank holds the bank's arbiter, and that path had given the worst ends of r19's stage. Second, placement, the clock tree and routing are now redone when the margin's script changes; before, their content stamps did not list it (0a25582).

All figures here are at eight threads, as the release runs use.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released base (r16, r18) and r19's stage
     - Grant nets kept, 4 threads (first try)
     - Grant nets kept and dictionary paths in the margin, 8 threads (2d1df0a)
   * - Cells after synthesis
     - 83,931
     - 83,961
     - 83,961
   * - Grant nets found by name in the routed base
     - n/a
     - 21 of 24
     - 21 of 24
   * - Grant functions that have a net of their own (net matching)
     - 22 of 24
     - 24 of 24
     - 24 of 24
   * - Base setup and hold, routed (flow)
     - +38.1 ps, +11.1 ps
     - +24.6 ps, +10.1 ps
     - +35.6 ps, +10.2 ps
   * - Base ``bank_grant`` and ``hit_decision`` (flow)
     - +99.5 ps, +89.3 ps
     - +140.6 ps, +110.8 ps
     - +137.7 ps, +109.6 ps
   * - First ECO stage, setup (flow)
     - +38.1 ps
     - +24.4 ps
     - +35.5 ps
   * - Second ECO stage, setup and hold (flow)
     - -52.4 ps (not equal to its RTL), +11.1 ps
     - -16.5 ps, +8.5 ps
     - +18.9 ps, +10.2 ps
   * - Second stage ``bank_grant``, ``empty_to_grant``
     - -51.2 ps, -35.1 ps
     - -9.1 ps, -7.7 ps
     - +18.9 ps, +30.8 ps
   * - Instances added or moved by both ECOs
     - 1,093 (0.358%)
     - 947 (0.310%)
     - 1,428 (0.468%)

Three of the 24 grant nets keep their function but not their name through the floorplan's own repair: those of engine 2 at banks 0 and 2, and of engine 5 at bank 2. The mark is set after that repair, so those three are not held against the later repairs. In this layout all three kept a net of their own, which the net matching found on biased as well as uniform words. A later change of the floorplan's repair could fold them. The mark belongs before it, which would change the layout, so it waits for the next layout change.

The first try above ran at four threads. Its base had only the grant nets kept, without the dictionary paths in the margin.

Sign-off of the base that keeps the grants
------------------------------------------

A clean clone of 2d1df0a was built and checked with ``make signoff THREADS=8 SIGNOFF_JOBS=8``, with the flags ``--record --release`` together. Sign-off refused the pair: "CI and releases compare figures with the record; write it in a run of your own". The build and the project's checks ran all the same, and each passed:

- the floorplan check, at 55.92% starting utilization;
- the route check, at +35.53 ps setup and +10.22 ps hold;
- XCHECK and SCAN;
- the equivalence check of the routed netlist, with exit status 0;
- the mutant proofs, 5 of 5 and 13 of 13.

In the same clone, ``signoff run signoff/srr.toml -D variant=base -j 8 --record`` then ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  slack        36 of 36 items passed, 491 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 1809 s
   PASS  drc          3 of 3 items passed, 1814 s
   PASS  clocks       16 of 16 items passed, 2017 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS srr-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its base rows.

That clone was then moved to 83e0386, which commits those rows and changes only documents and the pending row against 2d1df0a. There ``signoff run signoff/srr.toml -D variant=base -j 8 --release`` on the same build ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 463 s
   PASS  drc          3 of 3 items passed, 1714 s
   PASS  clocks       16 of 16 items passed, 1912 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srr-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 32 minutes, with the same figures as the record run.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - r16 and r18 (0508934)
     - This base (2d1df0a)
   * - Setup at SS
     - +40.3 ps
     - +28.7 ps
   * - Hold at FF
     - +10.6 ps
     - +9.6 ps
   * - Static IR drop, VDD and VSS
     - 2.00%, 2.02%
     - 1.92%, 1.94%
   * - Mutants caught
     - 28 of 30
     - 28 of 30
   * - Cells (sign-off's synthesis)
     - 83,906
     - 83,936
   * - Cell area, wire length
     - 21,988 um2, 1.528 m
     - 22,214 um2, 1.503 m

Equivalence of the second ECO on this base
------------------------------------------

The ECO revision's layout on this base (2d1df0a) was compared by sign-off's two equivalence checks (``signoff run ... -D variant=eco --only equiv,rtl``):

.. code-block:: text

   FAIL  equiv        4 of 6 items passed
           fail registers: 216 of 31797 registers' next states differ from the synthesised netlist: g_engine[0].u_out.held[0], ...
           fail macros: 32 of 2353 macro inputs differ from the synthesised netlist: u_block_store.g_bank[2].u_low.u_macro/addr_in[0], ...
   PASS  rtl          6 of 6 items passed

The layout is equal to the RTL, but it is not equal to the ECO revision's synthesized netlist in registers and macro inputs that grants of banks 0 and 2 reach. Those are the banks of the three grant nets whose names the floorplan's repair drops: engine 2 at banks 0 and 2, and engine 5 at bank 2. The synthesized netlist keeps all 24 names.

A run that gave the masked grants the RTL's names and the base's grants names of their own (81a6a33) made the comparison with the RTL fail as well, in 206 registers and the same 32 macro inputs, so it was taken back (d7b7869). That the dropped names cause the difference is a reading of these two runs, not a proof.

Marked before the floorplan's repair (branch ``grant-names``, ff99dd2)
---------------------------------------------------------------------

The mark was then moved to the end of the floorplan script, ahead of the floorplan's own repair. All 24 grant nets kept their names there. The base and both ECO stages were built at eight threads, and sign-off's two equivalence checks were run on the ECO layout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 106 s
   PASS  rtl          6 of 6 items passed, 121 s

That supports the reading above: with every name kept, the ECO layout is equal to both the RTL and the synthesized netlist. The timing of that build did not hold, though.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Mark after the floorplan's repair (2d1df0a)
     - Mark before it (ff99dd2)
   * - Base setup and hold
     - +35.6 ps, +10.2 ps
     - +16.6 ps, +10.3 ps
   * - Base ``bank_grant``
     - +137.7 ps
     - +103.5 ps
   * - Second ECO stage, setup
     - +18.9 ps
     - -254.0 ps (351 ends)
   * - Instances added or moved
     - 1,428 (0.468%)
     - 840 (0.273%)

Why the second stage fell that far on that base was not traced in full. Its routed stage started at -285.3 ps. The repair's rounds reached -140.5 ps on their estimates, but the stage ended at -254.0 ps. The worst path still runs through the patch module's cells at their synthesized sizes: NAND2x2, AOI21x1, AO21x1, OR5x1, then INVx1 at 106 ps of slew. The launch clock arrives 76 ps after the capture clock. The change stays on its branch, and main keeps the base of 2d1df0a that r20 signed off. Until one base gives both a closing stage and both equivalence checks, the ECO revision is not signed off, and ``signoff/pending`` lists it.
