Base revision released from a clean checkout
============================================

A clean clone of 3d6ee2c, with an empty ``build/``, was built and signed off with one command:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It synthesized the frozen RTL (83,931 cells), laid the block out in the outline of r15, ran the whole sign-off with the release bars and then the project's checks. It took 48 minutes 50 seconds of wall time, with one ECO layout stage at four threads beside it for part of the time, and exited 0. The commits after r16 change only the ECO stages' scripts and documents, so the base's layout is the one that r16 signed off.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  slack        36 of 36 items passed, 869 s
   PASS  ir           2 of 2 items passed, 1564 s
   PASS  routing      6 of 6 items passed, 1667 s
   PASS  mutants      2 of 2 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 1989 s
   PASS  clocks       16 of 16 items passed, 2433 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srr-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run also passed ``record``: each main figure lies within 2% of the row that r16 wrote to ``runs/signoff.csv``.

Project checks
--------------

The same command then ran the project's checks on the routed layout, and each passed. The project's equivalence check of the routed netlist against the RTL (``make equivalence``) also passed, with exit status 0 (excerpt in ``tools/excerpts/r18_r19_equivalence.txt``):

.. code-block:: text

   check_floorplan: ok    starting utilization 55.92% (cells 17265 um2, macros 21570 um2) within 0.5 points of 56%
   check_route: ok    router violations 0 in 5_2_route.log
   check_route: ok    setup worst slack 38.05 ps, total 0.00 ps
   check_route: ok    hold worst slack 11.08 ps
   XCHECK PASS
   SCAN PASS
   mutant-proof: 5 passed, 0 failed
   link-end: 13 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - r16, ``--record`` on 0508934
     - r18, ``--release`` on a clean clone of 3d6ee2c
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``record`` included)
   * - Setup at SS, sign-off
     - +40.3 ps
     - +40.3 ps
   * - Hold at FF, sign-off
     - +10.6 ps
     - +10.6 ps
   * - Static IR drop
     - 2.00% (VDD), 2.02% (VSS)
     - 2.00% (VDD), 2.02% (VSS)
   * - Mutants caught
     - 28 of 30, control 20 of 20
     - 28 of 30 (93.3%), control 100%
   * - Coverage, lines and branches
     - 99.43%, 99.31%
     - 99.43%, 99.31%
   * - Die area
     - 71,759 um2
     - 71,759 um2
   * - Setup and hold in the flow's report
     - +38.1 ps, +11.1 ps
     - +38.05 ps, +11.08 ps
