The second ECO built on every form of the grant, and the ECO revision signed off
===============================================================================

Run r20 left the ECO revision with a closing second stage on the released base (2d1df0a), but sign-off's equiv check found that layout different from the ECO revision's synthesized netlist in 216 registers and 32 macro inputs of banks 0 and 2. Run r20 read this as a matter of the three grant nets whose names the floorplan's repair drops. This run traced it further: the names were not the cause. The layout really differed from the synthesized netlist, on register values that the bench did not show.

All builds here are at eight threads, on the base of 2d1df0a, rebuilt from an empty ``build/`` with the same figures as r20 (route +35.53 ps setup, +10.22 ps hold, ``bank_grant`` +137.70 ps).

Cause
-----

The layout of the ECO revision was compared with its synthesized netlist by a one-off simulation script, not kept in the project. It set the registers of both netlists to the same random values, 512 words for each of four biases, and compared the next state of every register and every macro input.

- On words biased towards 0 or 1, up to 13 registers and 22 macro inputs differed. Every difference was in the fetch grants of engine 2 or engine 5, and in the addresses of banks 0 and 2.
- The 24 masked grants that the stage forms were equal to the synthesized netlist's ``bank_grant`` nets on every word.

So the difference lay below the grants, in logic that does not read the masked grant. The base's synthesized netlist drives each grant from one gate. The grant's loads are an inverter and two AND3 or OR3 gates that combine it with a port's bank select. The floorplan's own repair had remapped two of those gates for each of the three grants:

- engine 2 at bank 0;
- engine 2 at bank 2;
- engine 5 at bank 2.

After the remapping, the layout formed the AND3's output from the terms of the grant's own gate, such as a NOR2 of two of its four inputs, and no longer from the grant's net. The same repair merged or removed the grant's inverters, which is why these three nets lost their names. The stage masks the grant's net and moves that net's loads. The remapped gates were not among those loads, so they went on granting from the base round robin alone. Why sign-off's rtl check had passed on that layout was not traced.

The 21 other grants kept their gates below the net, and with them their names. The base of branch ``grant-names`` marked the nets before the floorplan's repair and so kept the repair away from all 24 grants, which is why sign-off's two checks passed there (r20).

Change
------

- 2cb63e0, ``eco/match_nets.py``: the net matching now also reads the base's synthesized netlist. For each grant it takes the gates that the synthesized netlist drives from the grant, through its buffers and inverters. A gate is listed when the layout still has its output net but forms that net without reading any of the grant's nets. It is also listed when the layout no longer has one of its inputs, the inverter of a register. The matching builds each listed gate again from the synthesized netlist, simulates it on the layout's values, and fails unless it gives the layout's value of that net. It was seen to fail: with the AND3 below the grant of engine 2 at bank 0 made an OR3 in a copy of the synthesized netlist, it stopped with "_133808_ of the synthesized netlist does not give the layout's _082271_" and exit 1.
- 2cb63e0, ``eco/bank_priority.tcl``: before any mask is set, each listed gate is added again on the grant's net of the right polarity (an inverter of the root where needed), in place of the remapped driver of its net. The remapped gates that then drive nothing are removed, 16 in all. The mask then moves the new gates with the grant's other loads. In the same step the net that carries each of the three grants under another name takes the grant's name back. Whether sign-off needs the names as well was not tried on its own.
- 2cb63e0, ``eco/report.tcl``, and eb9dc75, ``tools/eco.mk``: the ECO timing report now names the largest clock leaf and each leaf that took new flops, with its sinks.

.. code-block:: text

   eco: bank 0 engine 2: _082271_ rebuilt as AND3x2_ASAP7_75t_SL on the grant; AND2x2_ASAP7_75t_SL and 5 more remapped gates removed
   eco: bank 2 engine 2: _037452_ added as INVx1_ASAP7_75t_R
   eco: bank 2 engine 2: _082048_ rebuilt as AND3x1_ASAP7_75t_SL on the grant; AND3x2_ASAP7_75t_SL and 2 more remapped gates removed
   eco: bank 2 engine 5: _075545_ rebuilt as AND3x1_ASAP7_75t_SL on the grant; AND2x4_ASAP7_75t_SL and 1 more remapped gates removed
   eco: bank 2 engine 5: _037502_ added as INVx1_ASAP7_75t_SL
   eco: bank 2 engine 5: _075546_ rebuilt as AND3x1_ASAP7_75t_SL on the grant; AND2x2_ASAP7_75t_SL and 4 more remapped gates removed

The same simulation script then found no register and no macro input different on any of the four biases. Sign-off's two checks, run alone on that layout (``--only equiv,rtl``), passed: equiv 6 of 6 items in 93 s, rtl 6 of 6 in 104 s.

Stage figures (flow)
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (2d1df0a)
     - Second stage, r20
     - Second stage, this run (eb9dc75)
   * - Setup at SS, worst
     - +35.53 ps
     - +18.93 ps
     - +21.39 ps
   * - Hold at FF, worst
     - +10.22 ps
     - +10.22 ps
     - +10.22 ps
   * - ``bank_grant`` and ``hit_decision``
     - +137.70 ps, +109.57 ps
     - +18.93 ps, +107.88 ps
     - +22.12 ps, +107.88 ps
   * - ``empty_to_grant``
     - n/a
     - +30.78 ps
     - +31.79 ps
   * - Instances added or moved by both ECOs (``eco/count_changes.py``)
     - none
     - 1,428 (0.468%)
     - 1,423 (0.466%)
   * - Largest clock leaf
     - 55 sinks (``clknet_leaf_0__033130_``)
     - not reported
     - 55 sinks, the same leaf
   * - Leaves that took new flops
     - n/a
     - not reported
     - 11 leaves, at most 8 new flops on one (``clknet_leaf_377_clk``, 9 to 17 sinks); none above 17 sinks

The new flops spread over the leaves near them by load, as the plan asks. The fullest leaf that took any now has 17 sinks. In release 1.0 the nearest leaf alone went from 10 to 27 sinks and the ECO revision's hold fell to +5.3 ps (r13). Here the worst hold at FF stays at the base's value, in the flow (+10.22 ps) and at sign-off (+9.6 ps).

Sign-off with ``--record``
--------------------------

``signoff run signoff/srr.toml -D variant=eco -j 8 --record``, on the build above with ``signoff/pending`` emptied, took 40 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 444 s
   PASS  frozen       6 of 6 items passed, 479 s
   PASS  rtl          6 of 6 items passed, 642 s
   PASS  slack        36 of 36 items passed, 800 s
   PASS  ir           2 of 2 items passed, 1411 s
   PASS  mutants      2 of 2 items passed, 1746 s
   PASS  drc          3 of 3 items passed, 1846 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

dde6b9f commits its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - ECO revision, release 1.0 (r11, r13)
     - ECO revision, this run
     - Base, r20
   * - Setup at SS
     - +28.3 ps
     - +26.8 ps
     - +28.7 ps
   * - Hold at FF
     - +5.3 ps
     - +9.6 ps
     - +9.6 ps
   * - Static IR drop, VDD and VSS
     - not restated here
     - 1.92%, 1.94%
     - 1.92%, 1.94%
   * - Mutants caught, all and control
     - not restated here
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - not restated here
     - 99.44%, 99.32%
     - 99.43%, 99.31%
   * - Cells (sign-off's synthesis)
     - 80,369
     - 84,368
     - 83,936
   * - Die area
     - 67,161 um2
     - 71,759 um2
     - 71,759 um2
   * - Cells added, removed, resized and moved (sign-off's frozen check)
     - n/a
     - 553, 16, 133, 591; 2,200 nets rerouted
     - n/a
   * - Same-bank rate (bench, no goal)
     - 0.940
     - 0.945
     - 0.798

The two surviving mutants are 18 and 19 of this draw, the same two faults as the base's survivors 16 and 17 (the state store's address bit and the link writer's constant), which ``make mutant-proof`` and ``make mutant-proof-link`` prove unable to reach the ports.

The project's equivalence checks
--------------------------------

The project's equivalence check of the last stage compared the routed netlist directly with the ECO revision's RTL, as it does for the base. On this layout it gave no answer: after 15 minutes it stopped with exit 2, having found no relation between the two designs' registers. The same check with the resets named ran for 18 minutes without an answer and was stopped. Both ran while the sign-off above was running.

Split in two, the proof goes through (``make equivalence-eco VARIANT=eco``, a83361b):

- the ECO revision's synthesized netlist against its RTL, with the synthesis's hints: exit 0;
- the routed netlist against that synthesized netlist: exit 0.

Both together took 4 minutes at eight threads. The second proof was seen to fail: against a copy of the synthesized netlist whose gate that forms the grant of engine 2 at bank 0 was made an OA21 in place of an AO21, it ended with exit 2 and a difference at the address of bank 0. The first stage is proved against its RTL as before (``make equivalence-cross-pass``). ``make signoff VARIANT=eco`` now runs the two-proof target in place of the direct one (f46fae4). The tool's own lines are in ``tools/excerpts/r21_equivalence.txt``.

Not run here
------------

- ``--release`` on the ECO revision, and ``make signoff VARIANT=eco`` from a clean checkout.
- The three grant nets' names without the rebuilt gates, or the rebuilt gates without the names: only both together were built and checked.
