Scan chains that start and end at the west edge
================================================

The floorplan check of r04 and r05 listed the scan pin reach of chains 0 and 1 as open. This run placed the commit before the fix (389a667) again with ``make place THREADS=4``, changed the stitch, placed once more, and took the new layout through the final report with ``make check-route THREADS=4``, then through ``make scan-sim`` and ``make equivalence``. The flow reproduced the placement of r04 exactly at four threads (+60.8 ps after the repair, the same reach figures).

Cause
-----

The stitch cut each clock's flops into bands of equal count from south to north, one chain a band, and ran each chain east and back in stripes of about 2 um. Both ends of a chain lie at the turn of a pair of stripes at the west, and the stitch took the westmost such turn. The two southern bands of ``clk`` (y 6 to 41 um and 41 to 72 um) lie beside the index column, the lower block-store banks and the reference and link macros, and the west column of the core holds almost no cells below y 80 um. Chain 0 had one flop at x 81 um and one at 148 um, with the rest east of 159 um, so no pair of its stripes turned further west than 166 um:

.. code-block:: text

   check_floorplan: OPEN  every chain starts and ends within 60 um of its scan pins beyond its westmost flop
                          (not chain 0 (166 and 166 um, westmost flop at 81 um), 1 (75 and 120 um, westmost flop at 43 um), 2 in all)

Fix
---

The stitch (``flow/scan.tcl``) now splits each clock's flops into a west part, within ``SCAN_WEST_DEPTH`` (30 um) of the clock's westmost flop, and an east part. Each chain takes about an equal share of the west part and the rest of its flops from the east part, both cut from south to north, so the chain sizes stay as they were. The west part is cut at the widest gap in y within a quarter share of each equal share, which keeps each fabric chain in its own band. Each part is ordered in stripes as before, and the east loop is spliced into the west loop between the two neighbours where it adds the least wire. Both ends of every chain therefore lie in its west part, and the scan pins follow them. The pins of chains 0 and 1 now stand at y 88 to 97 um on the west edge, where they stood at y 10 to 13 um and 68 to 69 um before. The floorplan check itself is unchanged, and its item has left ``signoff/pending``.

The cut depends only on the positions of the clock's own flops. The 5,000 flops that the bin writer will add near the heads and link macros fall in the east part and leave the west shares as they are. A model of the cut on this placement, with 5,000 flops added at random east of x 160 um and south of y 140 um, kept every end within 5 um of its chain's westmost flop.

Reach of each chain (um from each scan pin to its end, ``scan_in`` / ``scan_out``, and the way in to the westmost flop), as the floorplan check measures it on the placed layout:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Before
     - Westmost before
     - After
     - Westmost after
   * - 0
     - ``clk``
     - 1,665
     - 166.3 / 166.0
     - 81.0
     - 11.9 / 6.7
     - 6.3
   * - 1
     - ``clk``
     - 1,666
     - 74.7 / 120.3
     - 43.0
     - 5.6 / 6.7
     - 3.9
   * - 2
     - ``clk``
     - 1,666
     - 6.2 / 8.0
     - 4.7
     - 8.5 / 5.6
     - 5.1
   * - 3
     - ``clk``
     - 1,666
     - 5.5 / 5.3
     - 3.9
     - 4.2 / 10.8
     - 4.2
   * - 4
     - ``clk``
     - 1,666
     - 2.9 / 3.8
     - 2.8
     - 3.5 / 3.2
     - 2.9
   * - 5
     - ``clk``
     - 1,665
     - 4.5 / 3.1
     - 2.9
     - 4.5 / 4.2
     - 3.1
   * - 6
     - ``clk``
     - 1,666
     - 9.1 / 7.4
     - 5.3
     - 8.5 / 6.7
     - 5.8
   * - 7
     - ``clk``
     - 1,666
     - 5.8 / 10.4
     - 5.8
     - 6.1 / 10.4
     - 6.0
   * - 8
     - ``clk``
     - 1,666
     - 10.0 / 9.8
     - 9.4
     - 9.3 / 9.8
     - 9.3
   * - 9
     - ``clk``
     - 1,666
     - 6.1 / 6.6
     - 5.9
     - 6.2 / 5.7
     - 5.7
   * - 10
     - ``clk``
     - 1,665
     - 5.2 / 5.2
     - 5.1
     - 7.6 / 5.3
     - 5.2
   * - 11
     - ``clk``
     - 1,666
     - 4.8 / 4.5
     - 3.0
     - 5.4 / 4.3
     - 4.2
   * - 12
     - ``clk``
     - 1,666
     - 10.2 / 7.0
     - 5.9
     - 3.2 / 3.8
     - 2.9
   * - 13
     - ``clk``
     - 1,666
     - 9.0 / 9.5
     - 7.0
     - 10.0 / 9.9
     - 9.8
   * - 14
     - ``clk``
     - 1,666
     - 5.7 / 6.5
     - 3.3
     - 8.9 / 9.1
     - 8.7
   * - 15
     - ``clk``
     - 1,666
     - 21.8 / 37.6
     - 11.1
     - 5.4 / 6.3
     - 3.9
   * - 16
     - ``fabric_clk``
     - 577
     - 32.4 / 31.2
     - 31.1
     - 32.4 / 31.2
     - 31.1
   * - 17
     - ``fabric_clk``
     - 577
     - 31.2 / 31.4
     - 31.1
     - 31.2 / 31.5
     - 31.2

The wire between flops, which the stitch reports on global placement, grew from 45,159 um to 46,087 um over all chains. Chains 0 and 1 each cross the macro field twice, once each way, where their pin wires had crossed it before.

Layout
------

The third layout of r04, which r05 repeated, stands as the layout before. Its figures are at eight threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r04)
     - After
   * - Placement, after the repair
     - +60.8 ps
     - +56.7 ps
   * - Clock trees and repair, setup and hold
     - +25.1 ps, +0.7 ps
     - +22.9 ps, +6.0 ps
   * - Global route overflow
     - 549 tracks on 520 edges, all with free tracks
     - 545 tracks on 525 edges, all with free tracks
   * - Router violations
     - 0
     - 0
   * - Final report, ``clk`` setup
     - +17.1 ps
     - +17.9 ps
   * - Final report, hold
     - +10.0 ps
     - +10.0 ps
   * - Final report, ``fabric_clk`` setup
     - +112.1 ps
     - +106.8 ps
   * - ECO groups, ``bank_grant`` and ``hit_decision``
     - +103.5 ps, +120.1 ps
     - +95.0 ps, +137.6 ps
   * - Cells without filler and taps
     - 119,288
     - 118,169
   * - Drop at the slow corner, VDD and VSS
     - 14.5 mV, 14.7 mV
     - 15.2 mV, 14.3 mV

.. code-block:: text

   check_route: ok    router violations 0
   check_route: ok    setup worst slack 17.89 ps, total 0.00 ps
   check_route: ok    hold worst slack 10.03 ps
   scan: chain 0 on clk, 1665 flops: 0 output and 0 state mismatches
   SCAN PASS

The worst setup path is again a core link's ``tready`` into an output register (``m_core2_tready``), and the worst hold path is a shift path inside the capture unit. The scan shift simulation passed on all 18 chains of the routed netlist, and the equivalence checker proved it equal to the RTL. Sign-off was not run on this layout, so its timing of the shift mode, DRC and LVS are unchecked here.
