Base revision signed off from a clean checkout
==============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone of 5376ba8. It took 87 minutes: synthesis to GDS, the whole sign-off (70 minutes, of which the timing audit at the slow corner took about 50), and then the project's checks. The ECO builds and an ECO sign-off shared the machine for most of that time, and the doubled time-outs of 297e84c left the audit room to finish.

The flow repeated the layout of r07 figure for figure, because the thread count is fixed, and sign-off ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1221 s
   PASS  ir           2 of 2 items passed, 3454 s
   PASS  mutants      2 of 2 items passed, 3831 s
   PASS  drc          3 of 3 items passed, 3846 s
   PASS  sdc          21 of 21 items passed, 4203 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_replay_beats_per_cycle=1 bench_capture_blocks_per_cycle=1 bench_tile_first_beat_cycles=9
            bench_samebank_beats_per_cycle=0.923 synth_cells=79911 die_area_um2=67161 core_area_um2=64927
            cell_area_um2=21512 wire_length_um=1.4348e+06 power_mw=154.62 period_ns=0.851
            setup_slack_ns=0.042142 hold_slack_ns=0.008655 timed_endpoints=1.4065e+05 exceptions=2
   SIGNOFF PASS srr-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The rewritten ``runs/signoff.csv`` equals the committed one line for line, so the file is unchanged. The project's checks after sign-off all passed:

.. code-block:: text

   check_floorplan: PASS
   check_route: PASS
   XCHECK PASS
   SCAN PASS
   mutant-proof: 5 passed, 0 failed
   link-end: 13 passed, 0 failed

and the equivalence checker proved the routed netlist equal to the RTL (exit 0). The clock report gives 320.3 ps mean insertion at the ``clk`` port registers at SS with 27.8 ps spread (15.3 ps off the mean), and 308.4 ps at ``fabric_clk`` with 9.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (``signoff run --record``)
     - r08 (``make signoff``)
     - This run (``make signoff``)
   * - Verdict
     - SIGNOFF FAIL (stale pending row)
     - SIGNOFF FAIL (audit time-out)
     - SIGNOFF PASS
   * - Setup at SS, hold at FF
     - +42.1 ps, +8.7 ps
     - +42.1 ps, +8.7 ps
     - +42.1 ps, +8.7 ps
   * - Static IR drop, VDD and VSS
     - 1.93%, 1.95%
     - not reached
     - 1.93%, 1.95%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Timing audit (sdc)
     - passed, 63 minutes
     - time-out at 60 minutes
     - passed, 70 minutes into the run

What was not checked
--------------------

The lock check found no copy of the specification's limits beside the clone, which stood outside the project's usual folder, and returned N/A; the limits file in the clone is the committed copy, which the later ECO run and both release runs compared with the specification's (lock, 2 of 2 items). The record check only wrote the figures. Compared with the README, every figure that the table takes from sign-off came out the same.
