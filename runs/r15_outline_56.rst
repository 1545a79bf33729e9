Outline at 56% for the two-lane RTL
===================================

Release 1.0 kept the outline of the first RTL freeze (801f8e2), die 232.038 x 289.440 um, in which its own frozen RTL started at 60%. The specification fixes the outline at RTL freeze at 56% starting utilization, so the outline now follows the netlist of the two-lane RTL (132b481, ``PREFETCH_DEPTH`` 6).

The floorplan check allowed 3 points of starting utilization and did not judge it at all in a frozen outline. It now counts the synthesized netlist's cells, each flop at the size of its scan twin, and the macros, as the floorplan sizes the core, and holds the result to 56% within 0.5 points in every outline. On the placed layout in the old outline it failed as it should:

.. code-block:: text

   check_floorplan: placed utilization 61.4% (cells 18296 um2, macros 21570 um2)
   check_floorplan: MISS  starting utilization 59.81% (cells 17263 um2, macros 21570 um2) within 0.5 points of 56%
   check_floorplan: FAIL, 1 misses

The floorplan script also reports the outline that 56% asks for, which the same run gave:

.. code-block:: text

   floorplan: sized at 56% the core is 4362 sites by 1092 rows
   floorplan: standard cells 17263 um2, macros 21570 um2

``CORE_SITES`` and ``CORE_ROWS`` were set to these figures, and nothing else in the flow changed: macros, pins, fences, the grid, scan regions and channels come from queries on the new core. The whole base flow then ran from synthesis to GDS in 3 minutes 31 seconds at ``THREADS=8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old outline (release 1.0 RTL, r07)
     - New outline (132b481)
   * - Core (sites x rows)
     - 4,217 x 1,056
     - 4,362 x 1,092
   * - Die (um)
     - 232.038 x 289.440, 67,161 um2
     - 239.868 x 299.160, 71,759 um2
   * - Starting utilization
     - 60% (netlist of 21ec641)
     - 55.92%
   * - Placed utilization
     - 61.1%
     - 57.4%
   * - Densest bin of the bank arbiters
     - 44%
     - 54%
   * - Global route overflow
     - none
     - none (257 gcell edges over the adjusted capacity, all with free tracks)
   * - Router violations
     - 0
     - 0
   * - Setup and hold, routed, final report (ps)
     - +37.1 and +11.7
     - +19.2 and +10.4
   * - ``bank_grant`` and ``hit_decision``, routed, flow (ps)
     - +92.0 and +132.7
     - +68.3 and +103.6
   * - Static IR drop, flow estimate
     - not taken
     - 12.1 mV worst (1.9% of 0.63 V)

The floorplan check passed on the new placement (55.92% within 0.5 points, every other item as before), and the routed-layout check found no router violation and no negative slack. The ``bank_grant`` group keeps 68.3 ps, above the 60 ps that the ECO readiness asks of the base; it fell from 92.0 ps because the arbiters now grant from twelve fetch ports and drive two return paths per engine.
