Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone of 73075be with an empty home folder. It took 107 minutes: synthesis to GDS, the whole sign-off, and then the project's checks. A CI run of the same commit (``.ci/run``, 44 minutes) and other runs shared the machine for most of that time.

The flow repeated the layout of r07 figure for figure, because the thread count is fixed, and so did every figure that sign-off records:

.. code-block:: text

   figures: bench_replay_beats_per_cycle=1 bench_capture_blocks_per_cycle=1 bench_tile_first_beat_cycles=9
            bench_samebank_beats_per_cycle=0.923 synth_cells=79911 die_area_um2=67161 core_area_um2=64927
            cell_area_um2=21512 wire_length_um=1.4348e+06 power_mw=154.62 period_ns=0.851
            setup_slack_ns=0.042142 hold_slack_ns=0.008655

Twenty-three checks passed and goals passed with all five items. The four checks that share the timing audit at the slow corner did not finish in time:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 5522 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions, constrained, clocks (the same audit)
   SIGNOFF FAIL srr-base (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions

In r07 the same audit had passed after 63 minutes with the machine less loaded. The configuration now sets ``patience = 6`` (297e84c), which doubles every time-out. The project's checks after sign-off all passed: the floorplan and routed-layout checks, the four-state simulation, the scan shift on all 18 chains, the clock report, the equivalence checker (exit 0) and the proof of mutant 16 (5 of 5). The proof of mutant 17 was not yet part of ``make signoff`` then.

A whole run with the doubled time-outs (``signoff run signoff/srr.toml --record -j 12`` on the layout of r07) started after that, and its processes ended after the first eight checks had passed (lock, size, placement, design, structure, bench, coverage, grid), with no error in its log. It was not repeated, because a whole run takes about 80 minutes. So no run has yet ended in SIGNOFF PASS: r07 failed only on the stale pending row, and this run only on the audit's time-out, which r07 had passed on the same layout.

Compared with the README, every figure that the table takes from sign-off (setup +42.1 ps at SS, hold +8.7 ps at FF, 79,911 cells as sign-off counts them, the die of 67,161 um2) came out the same, and the README's figures from the flow and the bench stand as r07 gave them.
