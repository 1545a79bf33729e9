CI disk and environment, ECO hold margin, and the ECO revision in one command
=============================================================================

CI on a full disk
-----------------

A CI run of 6cbcaa1 on a machine whose disk was nearly full ended after 26 minutes with exit 2. The GDS merge found no ``6_final.def``, and the equivalence step then stopped on its input copies:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../build/base/layout/results/asap7/srr/base//6_final.def (errno=2) in Layout.read
   cp: error copying 'build/base/synth/stages/gathered.v' to '.../build/base/equiv/inputs/stages/gathered.v': No space left on device
   make: Target 'ci' not remade because of errors.

The design and its scripts were not at fault. Old build folders of earlier runs had filled the machine's disk, and the final DEF could not be written. They were removed, and ``.ci/run`` now measures the free disk under ``build/`` before anything else and stops with a plain message below 12 GB (``CI_DISK_GB`` sets the bar). With the bar set above the disk it failed as it should:

.. code-block:: text

   ci: 94 GB free for build/, 100000 GB needed
   ci: not enough disk for the build

A clean clone of 6cbcaa1 then passed ``.ci/run`` in 29 minutes at ``THREADS=8`` (the equivalence check exited 0 at the end). Sampled every 30 seconds, its ``build/`` grew to 4.2 GB at most, so the bar leaves about three times the need.

CI with a bare environment
--------------------------

Run with nothing in its environment but ``PATH`` (``env -i``), a clean clone of c86d1e7 failed ``.ci/run`` after 7 minutes with exit 2: lint found no SRAM models, synthesis stopped on an unset ``FLOW_HOME``, and no layout stage followed. The machine's login environment sets ``FLOW_HOME``, and nothing in the repository gave it a value. The Makefile now defaults it to the machine's flow, ``/opt/orfs/flow``, and exports it, and ``.ci/run`` stops at the start with a plain message when no flow is there (seen with ``FLOW_HOME`` pointed at a missing folder: ``ci: no layout flow at /nonexistent``). A clean clone of 150533f then passed ``.ci/run`` with the same bare environment in 14 minutes (exit 0; bench, coverage and mutants of both revisions, both state-store proofs 5 of 5, floorplan and routed-layout checks, 18 scan chains, equivalence exit 0), on an otherwise idle machine.

Hold margin of the ECO revision
-------------------------------

The worst hold path of the ECO revision at FF is the scan hop from ``u_block_store.g_bank[1].u_arbiter.first[3]`` to ``g_engine[0].u_out.reserve`` (+5.3 ps in r11). The hop was timed in both revisions from the databases and FF parasitics that r12's release runs extracted (the layouts of r09 and r11), in shift mode, with ``report_checks -path_delay min -format full_clock_expanded``:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO revision
   * - Sinks on ``clkbuf_leaf_144_clk``
     - 10
     - 27
   * - Load of that leaf
     - 9.2 fF
     - 24.0 fF
   * - Delay of the leaf buffer
     - 19.9 ps
     - 23.2 ps
   * - Capture clock at ``reserve``
     - 200.3 ps
     - 206.0 ps
   * - Library hold time
     - 5.0 ps
     - 6.7 ps
   * - Data arrival at ``reserve/SI``
     - 202.3 ps
     - 203.0 ps
   * - Hold slack
     - +12.0 ps
     - +5.3 ps

The launch flop's clock comes through bank 1's pointer gate on another branch, and changed by 0.5 ps. The seventeen new sinks of the capture leaf are second-ECO flops of the urgent pointers (``u_block_store.g_bank[*].u_urgent.first``), which joined the leaf nearest them, as the ECO script chooses. The heavier leaf is 3.3 ps slower, its wire to ``reserve`` 2.1 ps, and the slower clock edge raises the flop's hold time by 1.7 ps, so the hop loses 6.7 ps. The target is met, and the ECO revision was left as signed off. A later ECO can keep such margins by spreading new flops over the leaves near them by load instead of taking the nearest alone.

The ECO revision in one command
-------------------------------

Until now the ECO revision had been rebuilt and signed off from a clean checkout in two commands (r12), since one whole sign-off needs about 32 GB of the machine's 47 and the base's release run was sharing it. With nothing else running, a fresh clone of f81e9a2 took it from an empty ``build/`` through sign-off and every project check in one command, at fixed thread and job counts:

.. code-block:: text

   make signoff VARIANT=eco THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It ran for 41 minutes with 18.8 GB resident in its largest process: synthesis and the base layout to GDS, both ECO stages with their change counts (154 and then 726 instances added or moved, 0.054% and 0.257% of the base's 282,786, limit 1%), the final report and GDS of the revision, the whole release sign-off of ``signoff/srr-eco.toml``, and then the project checks. It exited 0. Excerpt of its log:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  frozen       6 of 6 items passed, 368 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1525 s
   PASS  sdc          21 of 21 items passed, 1889 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=80369 die_area_um2=67161 ... setup_slack_ns=0.028276 hold_slack_ns=0.005262 ...
   SIGNOFF PASS srr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_route: ok    setup worst slack 16.23 ps, total 0.00 ps
   check_route: ok    hold worst slack 5.65 ps
   check_route: PASS
   XCHECK PASS
   scan: chain 4 on clk, 2017 flops: 0 output and 0 state mismatches
   SCAN PASS
   mutant-proof: 5 passed, 0 failed
   link-end: 13 passed, 0 failed

Both ECO stages' equivalence runs ended in exit 0 (the excerpts in ``tools/excerpts`` are of r10 and r11 and read the same). The record check compared every recorded figure with ``runs/signoff.csv`` and found them equal: the revision rebuilt from a clean checkout has the figures that r11 signed off, setup +28.3 ps at SS, hold +5.3 ps at FF, 80,369 cells in sign-off's synthesis of the ECO RTL, die 67,161 um2. The scan shift ran through all 18 chains of the ECO netlist (chains 4 to 7 of 2,017, 2,007, 2,009 and 2,001 flops). The final DEF and netlist of this run have the MD5 sums ``c149b2d495069f57559f23bc8787ff5e`` and ``93d756eabfc46130bec86fac62263f90``, for comparison by later runs; earlier runs recorded none.
