First synthesis and the prefetch depth
======================================

The first synthesis of the whole block, with every register kept as written, scan-ready flops (no DFFHQx4, which has no scan twin) and every clock gate kept, gave these counts at the slow corner against the functional constraints:

.. list-table::
   :header-rows: 1

   * - ``PREFETCH_DEPTH``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 6
     - 61,418
     - 25,015
     - 32,249
   * - 7
     - 63,419
     - 26,569
     - 32,830

One prefetch entry adds about 2,000 cells over the six engines (1,554 flops and their read multiplexers), not the 3,500 of the plan's estimate, and the units came in below their estimates as a whole. Depth 7, the top of the accepted range, comes nearest to the planned 85,000 cells, so ``PREFETCH_DEPTH`` is 7 from commit 160bbb8 on. The block stays about 21,600 cells short of the plan's size. No logic was added to make up the difference.

The synthesis estimate missed 851 ps by 2 ps at depth 6 and 6 ps at depth 7, on the core-link output registers, whose port budget leaves 366 ps for the wire to the east edge.

The depth-7 count comes from a copy of the RTL with only the depth changed, synthesized in build/depth7. The run used the dictionary as it stood before its commit (aadaa76).
