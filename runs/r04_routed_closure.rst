Routed layout that meets the flow's timing, and the whole sign-off
===================================================================

The fixes of run r03 were built in three layouts at ``THREADS=8``, each from synthesis to GDS with ``make final_def``. The third is the one that sign-off judged. Its flow is that of commit 9fa3155 with the reporting hooks of 80eb31d not yet active, and the RTL is frozen at 13409ac.

Synthesis gave 70,825 cells with 27,807 registers (33,823 um2 with the macros). The output register's hold by ready adds a select to each of its 129 flops in every engine, so 1,531 cells more than in r03. The floorplan counted 14,726 um2 of cells at scan-flop size and sized the core at 227.718 x 285.120 um (64,927 um2, 55.9%), which RTL freeze then fixed.

Repair after placement
----------------------

The first layout repaired every path after placement. The core clock then placed at -12.5 ps (a hold path to a macro aside, at ideal clocks), but the pass-through fell from +101.8 ps to -74.4 ps:

.. code-block:: text

   Startpoint: u_passthrough.stage1_data[279]$_DFF_P_
   Endpoint: u_passthrough.stage2_data[279]$_DFF_P_
     rebuffer7526/Y (INVx2_ASAP7_75t_R)   23.64 fF  197.43 ps slew
     rebuffer7524/Y (INVx2_ASAP7_75t_R)   44.96 fF  284.64 ps slew
                                -74.37   slack (VIOLATED)

Its repeaters stood over the macro field, where no row is, and legalization moved them far from the wire that they were sized for. The second layout took the fabric clock out of the repair with a false path, removed again after it. The repair then treated the pass-through as free of timing, removed 2,454 of its buffers and shrank others, and the fabric clock placed at -122.8 ps. The third layout holds the pass-through's 5,025 cells and 13,518 nets as they are during the repair and releases them after it. The repair after the trees then buffers the pass-through along the channels, as in r03.

.. list-table::
   :header-rows: 1

   * - Stage (third layout)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2, utilization)
   * - Placement, ideal clocks
     - +63.7 clk, +206.1 fabric
     - 0
     - n/a
     - n/a
     - n/a
     - 37,468 (58%)
   * - Clock trees and repair
     - +25.1
     - 0
     - +0.7
     - n/a
     - n/a
     - 37,999 (59%)
   * - Global route and repair
     - -88.7
     - -886
     - n/a
     - 549 tracks on 520 edges of the adjusted capacity, all with free tracks
     - n/a
     - 40,650 (63%)
   * - Detailed route, repair on extracted wires
     - +17.1
     - 0
     - +10.0
     - n/a
     - 0
     - 40,914 (63%)

The worst path at placement is now the ready of core link 2 into its valid flop (+63.7 ps). At global routing the prefetch buffer's read into the output register read -88.7 ps, with the new hold select in front of the flops, but the extracted wires of the routed layout gave +17.1 ps on the worst path, which runs from ``m_core1_tready`` to an output register select. The path groups that the ECOs need read +103.5 ps (``bank_grant``) and +120.1 ps (``hit_decision``) in the final report, against the 60 ps that the plan keeps. The flow's drop analysis gave 14.5 mV on VDD and 14.7 mV on VSS at the slow corner. The finished layout has 119,288 cells without filler and taps, 3.6% of them SLVT.

Sign-off of the third layout
----------------------------

``signoff run signoff/srr.toml -j 4`` was run on the third layout and stopped after 25 minutes, once the results below were in, because its netlist checks could not run:

.. code-block:: text

   PASS  lock, design, size, placement (4 of 4), grid (7 of 7), lvs (7 of 7), bench (16 of 16), coverage (3 of 3)
   ERROR rtl, structure, crossings, equiv, power, ir
         ERROR: Cannot add cell `\scan_enable_0_0_0' because a signal with the same name was already created

The scan-enable buffer tree of ``flow/scan.tcl`` gave each buffer and its output net one name, as the scan-output buffers had done in r03, and the Verilog reader of sign-off refuses that. The buffer nets now end in ``_net`` (commit a86858e).

The timing checks of both modes had written their reports by then. Sign-off's worst slacks were these, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +13.9
     - +22.2
   * - func
     - TT
     - +96.2
     - +16.2
   * - func
     - FF
     - +138.2
     - +9.7
   * - shift
     - SS
     - +5,555.6
     - +22.2
   * - shift
     - TT
     - +5,678.7
     - +16.2

The worst setup path is the one that the flow reported (``m_core1_tready`` to ``g_engine[1].u_out.core_data_inverted[93]``), 3 ps worse than the flow's +17.1 ps, and the worst hold path runs between two configuration registers. The fast corner of shift mode had not been reported when the run was stopped.

In a clean clone of c7f6c22 the floorplan check then failed on the reach of two scan chains, which the stitch had met in r03:

.. code-block:: text

   check_floorplan: MISS  every chain starts and ends within 60 um of its scan pins beyond its westmost flop
                          (not chain 0 (166 and 166 um, westmost flop at 81 um), 1 (75 and 120 um, westmost flop at 43 um), 2 in all)
   check_floorplan: densest 10 um bin 64% at (32, 142) um
   check_floorplan: output slices, east 40 um: density 46%
   check_floorplan: ok    bins of the bank arbiters at most 50% dense, below 70%

The south-west corner holds macros and stray flops only, so the two southern chains turn late. The scan-output paths that this lengthens are timed by sign-off in both modes, so the item is listed in ``signoff/pending`` and the layout goes on. The bins of the bank arbiters were at most 50% dense, below the 70% that the second ECO needs, and the placement in the clean clone gave the same worst slack as the third layout (+60.8 ps after the repair), so the flow repeats at a fixed thread count.
