CI disk, ECO hold margin and the ECO revision in one command
============================================================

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

A clean clone of 6cbcaa1 then passed ``.ci/run`` in 29 minutes at ``THREADS=8`` (eqcheck exit 0 at the end). Sampled every 30 seconds, its ``build/`` grew to 4.2 GB at most, so the bar leaves about three times the need.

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
