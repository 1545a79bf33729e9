Release runs of 1.1 from clean checkouts
========================================

Each revision was built from a clean clone of main into an empty ``build/`` and signed off against the release bars with one command, at eight threads and eight sign-off jobs, one run at a time. The figures were then compared with the README and with ``runs/signoff.csv``.

ECO revision, clean clone of f46fae4
------------------------------------

``make signoff VARIANT=eco THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` synthesized and laid out the base, built both ECO stages, ran the whole sign-off of the ECO revision and then the project's checks. It took 51 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed, 747 s
   PASS  drc          3 of 3 items passed, 1784 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The build was the same as r21's: the second stage again added or moved 1,423 instances (0.466%) and ended at +21.39 ps setup in the flow, and every one of the 16 recorded figures equalled its value in ``runs/signoff.csv`` (setup +26.8 ps at SS, hold +9.6 ps at FF, 84,368 cells, die 71,759 um2). Static IR drop was 1.92% on VDD and 1.94% on VSS, and 28 of 30 mutants and 20 of 20 control mutants were caught.

The project's checks that followed all passed, and make reported no failed target:

- the route check: 0 router violations in both stages, +21.39 ps setup and +10.22 ps hold;
- XCHECK and SCAN, the scan shift through 18 chains of up to 1,941 flops with no mismatch;
- the clock report at both corners (slow: 30,643 registers from 327.6 to 386.3 ps, port registers within 30.1 ps);
- the equivalence of the first stage with its RTL, of the ECO revision's synthesized netlist with its RTL, and of the routed netlist with that synthesized netlist, each with exit 0;
- the mutant proofs, 5 of 5 and 13 of 13.

Base revision, clean clone of 09dce39
-------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` took 47 minutes and exited 0:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 263 s
   PASS  ir           2 of 2 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 1637 s
   PASS  drc          3 of 3 items passed, 1651 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srr-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its layout was r20's: setup +28.7 ps at SS, hold +9.6 ps at FF, 83,936 cells in sign-off's synthesis, die 71,759 um2, same-bank rate 0.798, each equal to its row in ``runs/signoff.csv``. The commits after 2d1df0a change only the ECO scripts, the project's equivalence targets and documents, none of which the base's layout reads. The project's checks all passed:

- the floorplan check: starting utilization 55.92%, within 0.5 points of 56%, in the frozen outline of 4,362 sites by 1,092 rows;
- the route check: 0 router violations, +35.53 ps setup and +10.22 ps hold;
- XCHECK and SCAN;
- the clock report at both corners;
- the equivalence of the routed netlist with the RTL, exit 0;
- the mutant proofs, 5 of 5 and 13 of 13.

Hand-off views
--------------

``make views THREADS=4`` in the build of r21 (base layout of 2d1df0a, ECO layout of eb9dc75) wrote, for each revision in ``build/base/views`` and ``build/eco/views``: the GDS, the LEF abstract, the final netlist, the SDC of both modes and of the views, and Liberty and SPEF for the slow and fast corners, each corner's Liberty in a session of its own. These files are build outputs and are not committed.

Against the README
------------------

The README's figures of release 1.1 come from r20, r21 and this run. Both clean builds gave exactly the sign-off figures that ``runs/signoff.csv`` records and the README quotes.

CI
--

A clean clone of 09dce39 ran ``.ci/run`` with nothing in its environment but ``PATH`` and ``FLOW_HOME`` (``env -i``), after the two sign-offs above had ended. It passed in 21 minutes with exit 0: lint, the model's self-test, the bench with coverage and the mutants of both revisions, the state-store mutant proof on both revisions, XCHECK, the placed design's early sign-off, the floorplan check, the route check, the scan shift and the equivalence of the routed netlist (exit 0).
