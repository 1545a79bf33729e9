Base revision signed off in the new outline
===========================================

The base revision of the two-lane RTL was taken through the whole flow in the outline of r15 and signed off three times, each time after a change that the run before it called for.

First sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on the layout of r15 (RTL 132b481) ended in SIGNOFF PASS with 28 checks, setup +27.3 ps and hold +10.0 ps. Its project checks then failed the proof of mutant 17 on the walk's miter, which still named the single fetch port:

.. code-block:: text

   walk_miter.sv:70:6: error: port 'fetch_space' does not exist in 'replay_walk'
   link-end: FAIL fan-out of the link pool (see .../fanout.log)

The miter took the two lanes' ports, and the fan-out check, which had asked that every output of a walk be a register, now asks that no output follow the walk's link word in the same cycle, and that only the slot reservation follow any input, namely the fetch grants and the output unit's ``slot_free`` and ``next_lane``. It was seen to fail with ``next_lane`` left out of that list. The proof then passed 13 of 13. The same run's mutants left mutant 3 (a lost share of one read between engine 3's lane 0 and engine 4's lane 1) alive, and three segments of ``engines.txt`` were added that catch it (tb/README.rst, Limits of the bench).

This layout was not kept, because the second ECO failed on it (run r17): the bank-grant margin and the reserved-slot count changed the base.

Second sign-off
---------------

With the bank-grant margin of 120 ps in every repair and the reserved-slot count picked at the last gate (223e930), the routed base kept 91.5 ps on the bank-grant group. Sign-off failed one item:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
   slew/func/TT: 63.946 ps (at most 60), g_engine[4].u_out.g_prefetch[2].block[200]$_DFF_P_/CLK; 1 of 31757 pins over

The leaf buffer drove 18 gated prefetch flops spread over 37 x 33 um. The clock tree now clusters its sinks within 25 um (0508934).

Final sign-off
--------------

The flow from synthesis to GDS took 3 minutes 26 seconds at ``THREADS=8``, and ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on 0508934 ended in:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS srr-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r09)
     - First (132b481)
     - Final (0508934)
   * - Setup at SS, sign-off
     - +42.1 ps
     - +27.3 ps
     - +40.3 ps
   * - Hold at FF, sign-off
     - +8.7 ps
     - +10.0 ps
     - +10.6 ps
   * - Bank-grant group, flow
     - +92.0 ps
     - +68.3 ps
     - +99.5 ps
   * - Hit-decision group, flow
     - +132.7 ps
     - +103.6 ps
     - +89.3 ps
   * - Static IR drop, VDD and VSS
     - 1.93%, 1.95%
     - not read
     - 2.00%, 2.02%
   * - Mutants caught
     - 28 of 30
     - 27 of 30
     - 28 of 30
   * - Coverage, lines and branches
     - 99.42%, 99.31%
     - 99.43%, 99.31%
     - 99.43%, 99.31%
   * - Cells after synthesis (sign-off)
     - 79,911
     - 83,954
     - 83,906
   * - Die
     - 67,161 um2
     - 71,759 um2
     - 71,759 um2
   * - Power (sign-off estimate)
     - 154.6 mW
     - 155.0 mW
     - 155.3 mW

The worst setup path runs from ``u_capture.dirty[1]`` to the state store's address pin, and the worst hold at FF is a scan hop. DRC and LVS passed as in release 1.0 (3 of 3 and 7 of 7 items, metal traced to the pins of cells and SRAMs). The two surviving mutants are those of release 1.0, 16 and 17, both proven unable to reach the ports. ``runs/signoff.csv`` holds the base figures of this run. The release sign-off (``--release``) of this base and its rebuild from a clean checkout were not run yet.
