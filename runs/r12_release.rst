Release 1.0
===========

Release 1.0 holds both revisions as r09 and r11 built and signed them off. This run judged each against sign-off's release bars with ``signoff run --release``, which needs every check passed with nothing on the pending lists and the main figures within 2% of ``runs/signoff.csv``.

Base revision
-------------

``signoff run signoff/srr.toml --release -j 8`` ran in the working copy at 55d5f8a, with the ECO revision's record rows written but not yet committed, on the base layout that make had built there, the layout of r07 and r09 (the base's design files have not changed since 5376ba8, and the later commits add the ECO revision and documents). It took 68 minutes and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1137 s
   PASS  mutants      2 of 2 items passed, 3362 s
   PASS  sdc          21 of 21 items passed, 4063 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srr-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of r09 to the last digit (setup +42.1 ps at SS, hold +8.7 ps at FF, 79,911 cells as sign-off counts them, die 67,161 um2).

ECO revision
------------

In a fresh clone of 939eb1c, ``make eco VARIANT=eco THREADS=8`` rebuilt the base layout and both ECO stages in 15 minutes. The base's final DEF, both stages' DEFs and the revision's final DEF and netlist are byte for byte those of r11, although r11 built the first stage at four threads and the second at six. ``make signoff VARIANT=eco THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` then ran in that clone, after the base's release run had ended, so that the two sign-offs never shared the memory. It rebuilt nothing and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 986 s
   PASS  frozen       6 of 6 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 3707 s
   PASS  drc          3 of 3 items passed, 3986 s
   PASS  sdc          21 of 21 items passed, 4294 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal r11's (setup +28.3 ps at SS, hold +5.3 ps at FF, 80,369 cells as sign-off counts them, die 67,161 um2). The project checks that ``make signoff VARIANT=eco`` runs after sign-off gave:

.. code-block:: text

   check_route: PASS
   XCHECK PASS
   SCAN PASS
   mutant-proof: 5 passed, 0 failed
   link-end: 13 passed, 0 failed

with the clock report of both corners, and the equivalence checker proved the first stage's netlist equal to the RTL with the first patch and the final netlist equal to the RTL with both (exit 0 each). The command took 79 minutes.

The ECO revision was thus built and signed off from a clean checkout in two commands, not one as ``make signoff`` would run them. A single command would have started its sign-off while the base's release run still held about 15 GB, and a whole sign-off needs up to 32 GB of the machine's 47.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of 6906191 in 28 minutes 26 seconds (``THREADS=8``, with the base's release run sharing the machine): lint of both revisions' RTL, the model self-tests, the bench, coverage and mutants of both revisions (16 of 16, 3 of 3 and 2 of 2 items each), both state-store mutant proofs (5 of 5 each), the four-state simulation, the flow through detailed routing and the final report, the early sign-off, the floorplan and routed-layout checks, the scan shift of all 18 chains and the equivalence of the routed netlist (exit 0). The commits after it change documents and run records only.
