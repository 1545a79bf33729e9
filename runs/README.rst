Runs
====

``signoff.csv`` holds the main figures of the last whole sign-off, as ``signoff run --record`` wrote them (run r30 for both revisions, with the same figures as r29); the record check compares later runs with it. Each row of the table is one run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with the 25 ps setup uncertainty and 5% derates; before the clock tree it is taken with ideal clocks and placement parasitics. Cell counts are after synthesis with scan-ready flops and clock gates. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 9 9 9 8 7 16

   * - Run
     - Source
     - Stage reached
     - WNS clk (ps)
     - WNS fabric (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow / DRC
     - Area
   * - :doc:`r01_first_synthesis`
     - 160bbb8
     - synthesis
     - -2 (estimate)
     - met (estimate)
     - n/a
     - n/a
     - n/a
     - 63,419 cells, 32,830 um2 with macros
   * - :doc:`r02_first_placement`
     - 160bbb8 and working copies
     - detailed placement
     - -69.3
     - -52.8
     - -457
     - -13.2 (ideal clocks)
     - n/a
     - core 224.3 x 280.8 um, 57.9% utilization
   * - :doc:`r03_first_route`
     - a8873ca
     - GDS, sign-off stopped in DRC
     - -23.6 (sign-off -32.6)
     - +62.5
     - -36.2
     - +10.0 (sign-off +9.6)
     - 306 over adjusted capacity, none over the tracks / 0
     - 40,530 um2 (63%), 115,314 cells
   * - :doc:`r04_routed_closure`
     - 9fa3155 flow, 13409ac RTL
     - GDS, sign-off stopped after timing
     - +17.1 (sign-off +13.9)
     - +112.1
     - 0
     - +10.0 (sign-off +9.7)
     - 549 over adjusted capacity, none over the tracks / 0
     - 40,914 um2 (63%), 119,288 cells
   * - :doc:`r05_full_signoff`
     - c7f6c22, then 12ce73a
     - GDS and the whole sign-off (SIGNOFF OPEN)
     - +17.1 (sign-off +13.9)
     - +112.1 (sign-off +104.8)
     - 0
     - +10.0 (sign-off +9.7)
     - 549 over adjusted capacity, none over the tracks / 0
     - 40,914 um2 (63%), 119,288 cells
   * - :doc:`r06_scan_pin_reach`
     - f005871
     - final report, scan shift simulation, equivalence
     - +17.9
     - +106.8
     - 0
     - +10.0
     - 545 over adjusted capacity, none over the tracks / 0
     - 40,784 um2 (63%), 118,169 cells
   * - :doc:`r07_bin_writer`
     - 21ec641 RTL, 4f1a379 flow
     - GDS and the whole sign-off (every check passed but a stale pending row)
     - +37.1 (sign-off +42.1)
     - n/a in the final report (sign-off setup worst over both clocks)
     - 0
     - +11.7 (sign-off +8.7)
     - 196 over adjusted capacity, none over the tracks / 0
     - 43,415 um2 (67%), 79,936 cells synthesized
   * - :doc:`r08_clean_signoff`
     - 73075be, clean checkout
     - GDS and the whole sign-off from ``make signoff`` (SIGNOFF FAIL on the audit's time-out)
     - +37.1 (sign-off +42.1)
     - n/a
     - 0
     - +11.7 (sign-off +8.7)
     - 196 over adjusted capacity, none over the tracks / 0
     - 43,415 um2 (67%), 79,936 cells synthesized
   * - :doc:`r09_base_signoff_pass`
     - 5376ba8, clean checkout
     - GDS and the whole sign-off from ``make signoff`` (SIGNOFF PASS), project checks passed
     - +37.1 (sign-off +42.1)
     - n/a
     - 0
     - +11.7 (sign-off +8.7)
     - 196 over adjusted capacity, none over the tracks / 0
     - 43,415 um2 (67%), 79,936 cells synthesized
   * - :doc:`r10_eco_cross_pass`
     - c11a894 (first ECO on the r07 base)
     - first ECO stage, change count, equivalence
     - +36.8
     - n/a
     - 0
     - +11.7
     - n/a / 0
     - 154 instances added or moved (0.054%)
   * - :doc:`r11_eco_bank_priority`
     - 1d8a574 (second ECO), 8229ad5 (sign-off)
     - the ECO revision to GDS and its whole sign-off (SIGNOFF PASS, recorded)
     - +16.2 (sign-off +28.3)
     - n/a (sign-off +85.6)
     - 0
     - +5.7 (sign-off +5.3)
     - n/a / 0
     - 21,568 um2 of standard cells (sign-off; 21,512 in the base), 130,154 cells; 726 instances added or moved (0.257%)
   * - :doc:`r12_release`
     - 55d5f8a (base), 939eb1c clean clone (ECO), 6906191 (CI)
     - ``signoff run --release`` of both revisions (SIGNOFF PASS each), the ECO revision rebuilt from a clean checkout, CI
     - +37.1 / +16.2 (sign-off +42.1 / +28.3)
     - n/a (sign-off +85.7 / +85.6)
     - 0
     - +11.7 / +5.7 (sign-off +8.7 / +5.3)
     - 196 over adjusted capacity, none over the tracks / 0
     - the layouts of r09 and r11, unchanged
   * - :doc:`r13_disk_and_eco_hold`
     - 6cbcaa1 and 150533f (CI), f81e9a2 clean clone (ECO)
     - CI on clean clones, one with a bare environment; the ECO revision from an empty ``build/`` to GDS and its whole ``--release`` sign-off in one ``make signoff VARIANT=eco`` (SIGNOFF PASS), every project check passed; hold trace of the ECO revision
     - +16.2 (sign-off +28.3)
     - n/a (sign-off +85.6)
     - 0
     - +5.7 (sign-off +5.3)
     - n/a / 0
     - the layout of r11, unchanged
   * - :doc:`r14_fetch_lanes`
     - 132b481 RTL (bench only)
     - bench of the two fetch lanes and the start hold, base and ECO RTL, depths 1 to 7; synthesis at depths 6 and 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 83,979 cells at depth 6, 86,589 at depth 7
   * - :doc:`r15_outline_56`
     - 132b481 RTL, 36867d9 flow
     - GDS in the outline sized at 56% (floorplan check failed on the old outline at 59.81%)
     - +19.2
     - n/a
     - 0
     - +10.4
     - 257 over adjusted capacity, none over the tracks / 0
     - die 71,759 um2, 55.92% starting, 57.4% placed
   * - :doc:`r16_base_signoff_56`
     - 132b481, then 0508934
     - GDS and the whole sign-off (SIGNOFF PASS, 28 checks) and the project checks; runs/signoff.csv rewritten
     - +38.1 (sign-off +40.3)
     - n/a (sign-off setup worst over both clocks)
     - 0
     - +11.1 (sign-off +10.6)
     - none over the tracks / 0
     - 83,906 cells (sign-off's synthesis), die 71,759 um2
   * - :doc:`r17_eco_rebase`
     - b4bdd18 ECO on the bases of r15 and r16
     - second ECO stage: setup failed (best -37.8 ps), or router violations, on five bases
     - -37.8 at best
     - n/a
     - n/a
     - n/a
     - up to 1,827 router violations
     - 403 cells added by the second ECO
   * - :doc:`r18_base_release`
     - clean clone of 3d6ee2c (layout as 0508934)
     - ``make signoff`` with ``--release`` from an empty ``build/``: SIGNOFF PASS with 29 checks, ``record`` included, and every project check
     - +38.1 (sign-off +40.3)
     - n/a (sign-off setup worst over both clocks)
     - 0
     - +11.1 (sign-off +10.6)
     - none over the tracks / 0
     - 83,906 cells (sign-off's synthesis), die 71,759 um2
   * - :doc:`r19_eco_stage_closure`
     - 748acbd to cee94ed, ECOs on the base of r16
     - second ECO stage, then GDS and sign-off of the best layout: setup, equivalence and the frozen tree failed; the stage's base nets were found wrong, and two grants have no net in the base
     - -52.4 (sign-off -35.7)
     - n/a
     - -1,110 (sign-off, 81 ends)
     - +11.1
     - 0 router violations
     - 1,093 instances added or moved (0.358%)
   * - :doc:`r20_grant_nets`
     - 1869ee7 to d7b7869, clean clone of 2d1df0a
     - base with the grant nets kept: GDS, project checks, sign-off with ``--record`` (SIGNOFF PASS, 28 checks) and with ``--release`` (SIGNOFF PASS, 29 checks); both ECO stages in the flow; sign-off's equivalence checks of the ECO layout
     - +35.5 (sign-off +28.7); second ECO stage +18.9
     - n/a (sign-off setup worst over both clocks)
     - 0
     - +10.2 (sign-off +9.6)
     - 0 router violations
     - 83,936 cells (sign-off's synthesis); ECOs 1,428 instances added or moved (0.468%)
   * - :doc:`r21_eco_signoff`
     - 2cb63e0 to f46fae4, on the base of 2d1df0a
     - second ECO with the remapped grant gates built again: both ECO stages, sign-off's equiv and rtl checks, the project's equivalence in two proofs, ECO sign-off with ``--record`` (SIGNOFF PASS, 29 checks)
     - +21.4 (sign-off +26.8); ``bank_grant`` +22.1
     - n/a (sign-off setup worst over both clocks)
     - 0
     - +10.2 (sign-off +9.6)
     - 0 router violations
     - 84,368 cells (sign-off's synthesis); ECOs 1,423 instances added or moved (0.466%)
   * - :doc:`r22_release_1_1`
     - clean clones of f46fae4 (ECO revision) and 09dce39 (base revision, CI)
     - release 1.1: ``make signoff VARIANT=eco`` and ``make signoff`` with ``--release`` (SIGNOFF PASS, 30 and 29 checks), project checks, hand-off views, CI
     - ECO +21.4 (sign-off +26.8); base +35.5 (sign-off +28.7)
     - n/a (sign-off setup worst over both clocks)
     - 0
     - ECO and base +10.2 (sign-off +9.6)
     - 0 router violations
     - 84,368 and 83,936 cells (sign-off's synthesis)
   * - :doc:`r23_core_reset_and_small_tokens`
     - 6cee221 to 11765fa, and copies of the RTL
     - RTL and bench: one-cycle core reset mended, six-engine segments of small tokens (4 and 7 words late, listed), three fetch changes tried, four-state run rebuilt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r24_base_layout_1_2`
     - 6cee221 RTL, a25754c and d84fc02 flow
     - base laid out again with the bank-grant margin held at global route and the port references chosen again before the routed repair; both ECO stages in the flow; sign-off of the first base failed on hold (-0.2 ps) and one slew
     - +24.5 (routed repair's view; final report +4.1 against the tree's references); second ECO stage +3.9 in the same view
     - n/a
     - 0
     - +10.05
     - 147 over adjusted capacity, none over the tracks / 0
     - 84,829 cells; ECOs 1,031 instances added or moved (0.336%)
   * - :doc:`r25_signoff_6cee221`
     - clean clones of d84fc02 (base) and ddafcf2 (ECO revision), CI on 190cb26
     - ``make signoff`` and ``make signoff VARIANT=eco`` with ``--record``: SIGNOFF PASS, 28 and 29 checks, every project check passed; CI passed
     - base +32.6, ECO +32.1 (sign-off)
     - n/a (sign-off setup worst over both clocks)
     - 0
     - +9.5 at FF for both (sign-off)
     - 0 router violations
     - 84,804 and 84,746 cells (sign-off's synthesis); ECOs 2,650 instances added or moved (0.864%)
   * - :doc:`r26_bank_arbitration`
     - copies of the RTL of 6cee221
     - simulation: six-engine late words over 68 block sets for four changes of the fetch and its arbitration, none kept; a trial layout of change A to GDS
     - change A +27.7 (flow's final report)
     - n/a
     - 0
     - +11.0 (flow)
     - n/a / 0
     - change A 84,570 cells
   * - :doc:`r27_final_report_references`
     - clone of 02c21bf with the final report's hook changed
     - both revisions laid out again to GDS; final DEFs unchanged from r25's; the final report reads the ports against references chosen on the routed tree
     - base +24.42, ECO +23.26 (flow's final report; +4.1 and +4.18 before)
     - n/a
     - 0
     - +10.05
     - n/a / 0
     - unchanged
   * - :doc:`r28_fetch_pairs`
     - d66a6b0 RTL, 8bf6240 flow, clean clones of 8bf6240 for both sign-offs
     - both fetches of an engine on one bank; bank-grant margin 180 ps; ``make signoff`` and ``make signoff VARIANT=eco`` with ``--record``: SIGNOFF PASS, 28 and 29 checks, every project check passed
     - base +8.2, ECO +7.8 (sign-off); flow final report +3.1 and +2.6
     - n/a (sign-off setup worst over both clocks)
     - 0
     - +9.5 at FF for both (sign-off)
     - 0 router violations
     - 84,258 and 84,578 cells (sign-off's synthesis); ECO stages 195 and 1,560 instances added or moved
   * - :doc:`r29_read_slot_urgency`
     - 47ecedd ECO patch and netlist stage, d8e07f7 for both sign-offs (base RTL and flow of r28)
     - the second ECO's empty flag follows the read slot; a one-bank ECO case; a third fetch lane tried on copies, not kept; ``make signoff`` and ``make signoff VARIANT=eco`` with ``--record``: SIGNOFF PASS, 28 and 29 checks, every project check passed
     - base +8.2, ECO +7.3 (sign-off); flow final report +3.1 and +1.9
     - n/a (sign-off setup worst over both clocks)
     - 0
     - +9.5 at FF for the base, +9.5 for the ECO revision (sign-off)
     - 0 router violations
     - 84,258 and 84,678 cells (sign-off's synthesis); ECO stages 195 and 1,784 instances added or moved
   * - :doc:`r30_older_fetch_odd_depth`
     - 08f52be RTL, 3db8fa3 bench, 425ffe9 for both sign-offs
     - the older fetch at an odd depth's wrap is lane 1's; the ECO bench's ``one_bank`` run at depths 1 to 5 and 7; ``make signoff`` and ``make signoff VARIANT=eco`` with ``--record``: SIGNOFF PASS, 28 and 29 checks, every project check passed
     - base +8.2, ECO +7.3 (sign-off); flow final report +3.1 and +1.9
     - n/a (sign-off setup worst over both clocks)
     - 0
     - +9.5 at FF for both revisions (sign-off)
     - 0 router violations
     - 84,258 and 84,678 cells (sign-off's synthesis); ECO stages 195 and 1,784 instances added or moved
