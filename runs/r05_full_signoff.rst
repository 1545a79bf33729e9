Whole sign-off of the frozen design
===================================

A clean clone of a86858e ran ``.ci/run`` until the floorplan check failed on the scan pin reach (r04). Commit c7f6c22, which lists that item and changes nothing that the flow reads, was then pulled into the same clone, and ``make final_def check-route THREADS=8`` finished the layout there in 13 minutes. ``signoff run signoff/srr.toml -j 8`` judged it, and ``make views`` and ``make clock-report`` ran on it.

The layout repeats the third layout of r04 figure for figure at every stage (placement +60.8 ps after the repair, clock trees +25.1 ps and +0.7 ps hold, final +17.1 ps and +10.0 ps hold), because the thread count is fixed.

Sign-off
--------

The run took 74 minutes at ``-j 8``, most of it in DRC:

.. code-block:: text

   PASS  design 14/14, bench 16/16, size 2/2, placement 4/4, coverage 3/3, grid 7/7, crossings 2/2
   PASS  equiv 6/6, rtl 6/6, parasitics 3/3, electrical 13/13, macros 15/15, slack 36/36, corners 11/11
   PASS  lvs 7/7, power 4/4, ir 2/2, gatesim 24/24, routing 6/6, mutants 2/2, drc 3/3
   PASS  exceptions 3/3, clocks 16/16, constrained 19/19, sdc 21/21
   FAIL  structure    5 of 6 items passed
         fail constant_output: 96 constant outputs not listed under [[allow]] what = "constant_output"
   OPEN  goals        2 of 3 items passed
         fail bench_capture_blocks_per_cycle: 0.467 (at least 1)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for srr-base: run once with --record, and commit it
   SIGNOFF FAIL srr-base (not signed off): 25 passed; failed: structure, record; open: goals

The static drop was 1.93% on VDD and 1.95% on VSS (13.5 mV and 13.6 mV), from the block's 11 pin shapes of each supply on M9 and the SRAM power that the limits give, so it is an estimate. DRC ran its deck on 140 of the die's 696 windows and found no violation in the judged rules. LVS traced the GDS's metal to the cells' pins, since the kit has no LVS deck, with the SRAMs taken as their LEF pins. The run's figures include 70,800 synthesized cells, 156.3 mW, 118,780 timed endpoints and two exceptions, which except no endpoint (the only path exceptions in the constraints are the two ECO path groups).

Final run
---------

The whole sign-off then ran again with ``--record`` at ``-j 12``, on the clean clone of 12ce73a that CI had built. That commit holds the allowance of 14ed519 and the workload that kills mutant 96, and its layout equals the one above figure for figure (+17.08 ps setup and +10.03 ps hold in the final report). It took 68 minutes:

.. code-block:: text

   PASS  design, bench, size, placement, coverage, structure (7 of 7), grid, crossings, equiv, rtl, mutants
   PASS  parasitics, electrical, macros, slack (36 of 36), corners, gatesim (24 of 24), lvs, power, ir, routing, drc
   PASS  exceptions, clocks, constrained, sdc (21 of 21)
   OPEN  goals        2 of 3 items passed
         fail bench_capture_blocks_per_cycle: 0.467 (at least 1)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN srr-base (not signed off): 26 passed; open: goals

Its figures, now in ``runs/signoff.csv``, match the first run but for power (154.2 mW against 156.3 mW), since the new workload gives other activity. The mutation run left only mutant 16 alive. The design is not signed off while the capture goal is open.

Timing at sign-off, in ps, worst over all path groups:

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
   * - shift
     - FF
     - +5,739.5
     - +9.7

At the slow corner of the functional mode the groups read +13.9 ps (``clk``), +104.8 ps (``fabric_clk``), +110.7 ps (``bank_grant``) and +133.8 ps (``hit_decision``). The ECO groups keep the 60 ps that the plan asks for.

The first structure check failed on 96 constant outputs, the reserved bits 32 to 127 of ``m_status_tdata``, which the interface drives to zero. They are now allowed with that reason in ``signoff/srr.toml`` (14ed519), and ``signoff run --only structure`` on the same layout then passed 7 of 7 items.

Bench
-----

The bench check of this run gave ``replay_beats_per_cycle`` 1.000, ``capture_blocks_per_cycle`` 0.467, ``tile_first_beat_cycles`` 9 and ``samebank_beats_per_cycle`` 0.923, with 99.41% of lines and 99.31% of branches covered. The capture goal of 1.0 is missed. Compaction runs one block per cycle once the previous draw has been handed to binning, but the bin writer spends two cycles on each covered bin, because the heads-and-tails table has one port for the tail read and the tail write. The workload's draws cover 12 bins every 17 words, so binning takes 26 cycles a draw and the next draw's compaction waits for the hand-off. A queue of draws in front of the bin writer would only move the wait a few draws later. Binning at one bin per cycle needs the tails in registers or a second port on the table, and that change is not built.

Clocks and views
----------------

``make clock-report`` gave these insertion delays from the clock ports, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Count
     - Mean
     - Skew
   * - SS
     - ``clk`` registers
     - 26,653
     - 339.4
     - 60.3
   * - SS
     - ``clk`` port registers
     - 1,057
     - 337.2
     - 39.4
   * - SS
     - SRAM macros
     - 25
     - 341.6
     - 22.8
   * - SS
     - ``fabric_clk`` registers, all at ports
     - 1,154
     - 309.2
     - 11.0
   * - FF
     - ``clk`` port registers
     - 1,057
     - 201.1
     - 27.4
   * - FF
     - ``fabric_clk`` registers
     - 1,154
     - 191.9
     - 12.0

``make views`` wrote the GDS, the abstract LEF, the netlist, both SDCs and a Liberty model and a SPEF for each corner, each corner in a session of its own. The slow view reported +21.2 ps of setup and +5.9 ps of hold on its own extraction, and the fast view +141.9 ps and +6.5 ps.

What was not run
----------------

``make signoff`` was not run as one command: its parts ran as described above. The ECO revision does not exist yet, so its variant was not judged.
