Second ECO, and the ECO revision
================================

This run applied the bank priority ECO to the layout of r10 in the same ``make eco VARIANT=eco``, at ``THREADS=6``, and took the result through the flow's final report and GDS merge in ``build/eco/layout``. The revision was then signed off as a whole with ``signoff run signoff/srr.toml -D variant=eco --record -j 8``. A first attempt at ``-j 6``, beside the base's sign-off of r09 and other builds, was ended by the kernel's out-of-memory killer after 9 minutes with 46.5 GB in use, so whole sign-offs now run one at a time.

The patch
---------

Synthesis left the base arbiter's grants, requests and holds without names, so ``eco/match_nets.py`` found them by simulating the first stage's netlist on 256 random register words: all 52 functions, and the loads of each grant that serve only the base pointer. The patch module ``urgent_arbiter``, synthesized alone, holds the urgent round robin of one bank. The stage adds it four times, an empty flag for each engine, and at each bank an inverter of the urgent flag, a select of the new grant and a masked grant for each engine, and a gate in front of the base pointer's clock gate, 367 cells in all:

.. code-block:: text

   match_nets: grant of engine 0 at bank 2: 2 roots, 3 nets, 2 pointer loads
   eco: bank 2 engine 0: 1 roots masked, 1 derived, 2 loads moved to the base pointer's grant
   eco: placed 367 cells within 2 um of their targets, 744 fill and decap cells removed
   eco: 470 nets touched, 103 wires taken off

On this base the repair had left the grant of engine 0 at bank 2 with two roots, the grant itself and a NAND of it with another net (``remap19324``). The script first stopped on it. Masking each root on its own then gave a layout that the equivalence checker could not decide: after 17 minutes it still held the pointer's clock gate of bank 2 open, and it was stopped. The NAND is the complement of the grant only while its other input is high, so a second mask changes it where that input is low. The script now lets a root that reads another root follow it (its input moves to the masked grant with the other loads) and gives the pointer's pins below it a copy of its gate on the pointer's own grant. The checker then proved the revision in under a minute.

The repair's rounds on extracted wires are in ``tools/excerpts/r11_eco_bank_priority.txt``. Before the repair the routed ECO missed setup by 177 ps, with the new cells at the sizes that synthesis gave them. With the clock tree and the registers locked and the base's logic cells free to move, two rounds took it to +16.3 ps.

Results of the flow
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow, ``eco/report.tcl``)
     - Base (r07)
     - After the first ECO
     - After the second ECO
   * - Setup at SS, worst
     - +36.84 ps
     - +36.84 ps
     - +16.23 ps
   * - Hold at SS
     - +24.53 ps
     - +24.53 ps
     - +24.53 ps
   * - Setup at FF
     - +184.22 ps
     - +184.22 ps
     - +184.22 ps
   * - Hold at FF
     - +11.71 ps
     - +11.71 ps
     - +5.65 ps
   * - ``hit_decision``
     - +132.47 ps
     - +134.68 ps
     - +134.69 ps
   * - ``bank_grant``
     - +91.90 ps
     - +91.90 ps
     - +16.23 ps
   * - Empty flags into the grants and pointers
     - n/a
     - n/a
     - +101.22 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Added and moved, against the base
     - n/a
     - 154 (0.054%)
     - 726 (0.257%)

The worst setup path of the revision is a ``bank_grant`` path, so the second ECO uses 76 of the 92 ps that the base kept on that group for it (the plan asked the base for 60 ps). The change count of the revision against the base DEF, both ECOs together:

.. code-block:: text

   count_changes: added       590 (107 of them fill or decap cells)
   count_changes: moved       136 (0 of them fill or decap cells)
   count_changes: resized     115 (103 of them fill or decap cells)
   count_changes: removed     500 (500 of them fill or decap cells)
   count_changes: added and moved 726, 0.257% of the base's instances (limit 1.0%)

The 136 moved cells and 12 resized ones are logic cells of the base that the repair moved or sized around the nets that the ECO loads. No macro, pin, register or clock-tree cell moved.

``make equivalence VARIANT=eco`` proved the revision's final netlist equal to the RTL with both patches (exit 0). The shift simulation of the final netlist passed all 18 chains, with 33,189 flops in place of 33,155 and chains 4 to 7 at 2,017, 2,007, 2,009 and 2,001 flops:

.. code-block:: text

   scan: chain 4 on clk, 2017 flops: 0 output and 0 state mismatches
   scan: chain 7 on clk, 2001 flops: 0 output and 0 state mismatches
   SCAN PASS

The routed-layout check passed on both stages' router logs and the final report (+16.23 ps setup, +5.65 ps hold).

Sign-off of the ECO revision
----------------------------

``signoff run signoff/srr.toml -D variant=eco --record -j 8`` judged the revision as ``signoff/srr-eco.toml`` describes it, with the ``[frozen]`` table against the base's routed DEF, and ended in SIGNOFF PASS after 66 minutes with the machine otherwise quiet but for a CI run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 625 s
   PASS  frozen       6 of 6 items passed, 646 s
           note: clock_tree: frozen.except allows 34 changes
   PASS  slack        36 of 36 items passed, 797 s
   PASS  ir           2 of 2 items passed, 2105 s
   PASS  mutants      2 of 2 items passed, 3103 s
   PASS  drc          3 of 3 items passed, 3380 s
   PASS  sdc          21 of 21 items passed, 3964 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_replay_beats_per_cycle=1 bench_capture_blocks_per_cycle=1 bench_tile_first_beat_cycles=9
            bench_samebank_beats_per_cycle=0.94 synth_cells=80369 die_area_um2=67161 core_area_um2=64927
            cell_area_um2=21568 wire_length_um=1.4403e+06 power_mw=154.7 period_ns=0.851
            setup_slack_ns=0.028276 hold_slack_ns=0.005262
   SIGNOFF PASS srr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order or outline, and no change of the clock tree beyond the 34 new flops that ``frozen.except`` names. The run wrote the revision's 16 figures into ``runs/signoff.csv`` beside the base's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base (r09)
     - ECO revision
   * - Setup at SS, worst
     - +42.1 ps
     - +28.3 ps, ``u_dictionary.s3_candidate_q[7]`` to ``g_engine[4].u_walk.fetch_valid``
   * - ``bank_grant`` at SS
     - +101.5 ps
     - +33.8 ps
   * - ``hit_decision`` at SS
     - +141.3 ps
     - +143.5 ps
   * - ``fabric_clk`` at SS
     - +85.7 ps
     - +85.6 ps
   * - Hold at FF, worst
     - +8.7 ps
     - +5.3 ps, the scan hop from ``u_block_store.g_bank[1].u_arbiter.first[3]`` to ``g_engine[0].u_out.reserve``
   * - Scan shift at SS
     - +5,586.1 ps setup
     - +5,587.1 ps setup
   * - Static IR drop, VDD and VSS
     - 1.93%, 1.95%
     - 1.94%, 1.95%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.42%, 99.31%
     - 99.43%, 99.32%
   * - Cells counted by sign-off after synthesis
     - 79,911
     - 80,369

The worst hold path of the revision is a scan hop between two flops of the base, from bank 1's base pointer to engine 0's reserve flop, which keeps 5.3 ps after the 8 ps uncertainty; the base's worst hold path was a core-link input (+8.7 ps). Neither flop moved, because the repair locked every register. The loss comes from the capture flop's clock leaf, which took 17 of the new urgent-pointer flops, as r13 traces. The two mutation survivors are those of the base (numbered 18 and 19 in this draw), in modules that the patches do not change, and ``make mutant-proof VARIANT=eco`` (5 of 5) and ``make mutant-proof-link VARIANT=eco`` prove them on the revision's RTL. The ECO cases in the bench's runs catch the control mutant that inverts the urgent pointer's enable, which survived before ``bank_pairs.txt`` was added.

What was not checked
--------------------

The flow's hold at FF (+5.65 ps) and sign-off's (+5.3 ps) are both thin, and no hold repair was run on the ECO revision, because nothing failed. The 12 base logic cells that the repair resized were not held to the base's Vt mix beyond sign-off's SLVT limit (3.8% of 130,154 cells).
