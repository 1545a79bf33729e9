First ECO on the signed-off base
================================

This run applied the cross-pass ECO to the routed base of r07, the layout that r09 signed off, with ``make eco VARIANT=eco THREADS=4``. The stage starts from the base's ``6_final.odb`` and writes its own database, DEF, netlist and scan chains in ``build/eco/cross_pass/layout``.

The patch
---------

The ECO adds the 10-bit span register ``u_dictionary.live_span_q`` and a version window of two subtractions and a compare. The patch module ``cross_pass_patch``, synthesized alone against ``eco/cross_pass_patch.sdc``, gives 104 cells. The stage adds those cells, the ten flops and one gate in front of the S5 candidate's loads, 115 cells in all, into the room of 404 fill and decap cells beside their fan-in and fan-out:

.. code-block:: text

   eco: 1 loads of the S5 candidate valid moved behind the allocation check
   eco: placed 115 cells within 2 um of their targets, 404 fill and decap cells removed
   eco: 168 nets touched, 45 wires taken off
   eco: u_dictionary.live_span_q\[9\]$_SDFF_PP0_ joins scan chain 7 before u_dictionary.recent_allocated_q\[3\]$_SDFF_PP0_, 0.9 um away, on its clock leaf

The repair of the new logic on extracted wires held every other cell and net and found nothing to mend (its lines are in ``tools/excerpts/r10_eco_cross_pass.txt``).

The first build of this stage on the r07 base moved two loads of the S5 candidate-valid flop, one of them a hold buffer that the base's repair had put between that flop and the next scan input. The chain then shifted the new gate's output in place of the flop's, and the shift simulation of the revision found chain 7 broken (1,062 output mismatches). The stage now leaves out every load that serves only the scan chain, through buffers as well, and the chain shifts clean. The trial on the r05 layout had no buffer there, which is why it had passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow, ``eco/report.tcl``)
     - Base (r07)
     - After the first ECO
   * - Setup at SS, worst
     - +36.84 ps
     - +36.84 ps
   * - Hold at SS
     - +24.53 ps
     - +24.53 ps
   * - Setup at FF
     - +184.22 ps
     - +184.22 ps
   * - Hold at FF
     - +11.71 ps
     - +11.71 ps
   * - ``hit_decision``
     - +132.47 ps
     - +134.68 ps
   * - ``bank_grant``
     - +91.90 ps
     - +91.90 ps
   * - Window check into ``s5_candidate_valid_q``
     - n/a
     - +150.27 ps
   * - Span register
     - n/a
     - +318.89 ps
   * - Router violations
     - 0
     - 0
   * - Added and moved, against the base
     - n/a
     - 154 (0.054%)

The base's ``hit_decision`` figure here is the report script's on the base database, with the flow's parasitics (the flow's own report gives +132.66 ps). The change count against the base DEF:

.. code-block:: text

   count_changes: added       154 (39 of them fill or decap cells)
   count_changes: moved         0 (0 of them fill or decap cells)
   count_changes: resized      40 (40 of them fill or decap cells)
   count_changes: removed     115 (115 of them fill or decap cells)
   count_changes: added and moved 154, 0.054% of the base's instances (limit 1.0%)

On a bad input, the final layout of r05 (the RTL before the bin writer) against this base, the count fails with exit 1:

.. code-block:: text

   count_changes: added and moved 245550, 86.832% of the base's instances (limit 1.0%)
   count_changes: FAIL, over the limit

``make equivalence-cross-pass VARIANT=eco`` proved the stage's netlist equal to the RTL with the first patch (exit 0, with ``scan_en`` held at 0; the verdict is in ``tools/excerpts/r10_eco_cross_pass.txt``).

What was not checked
--------------------

The stage was not judged by sign-off alone. Its scan chains were simulated only as part of the whole revision (r11), whose chain 7 holds the stage's one flop outside chain 6.
