Integration notes
=================

This note is for the engineer who places Malaga-SRR in the GPU. It covers what you must provide at the block's boundary and what the block guarantees. The port-level behaviour is in :doc:`interface`, and the floorplan, clocking and budgets are in :doc:`plan`.

Clocks
------

Connect ``clk`` to the core clock (851 ps) and ``fabric_clk`` to the fabric clock that the L2 return bus uses (952 ps). The two are asynchronous, and the block has no path between them, so no synchronizer or crossing constraint is needed at its boundary. In scan shift both clocks must run at 10 ns or slower.

The block's port budgets are counted from the mean clock arrival at its own registers. Balance the top-level tree so that the block's clock pins see the latency that its timing views report, and read the block's insertion delay from those views rather than assuming zero.

Resets
------

``rst_n`` and ``fabric_rst_n`` are active low and synchronous to their own clocks, and each must be deasserted synchronously at the top. Either may be asserted alone. A core reset clears the configuration table, so you must send every configuration again after it, and write every state block that the next pass uses, because the reset sweep leaves every block at zero.

Command processor
-----------------

- Send a configuration packet for every id before the first pass that names it.
- Present the next pass header only after every core has received every tile it needs from the previous pass. The block cannot see which tiles are still wanted: once the header is taken, the previous pass's chains are gone.
- In the base revision, keep ``base_version`` fixed between core resets, or set ``restart_versions`` in a pass's configuration. Watch the versions-free word of the status record and set ``restart_versions`` before it reaches zero. A restart costs the deduplication of the first draw of that pass.
- A pass that overflows completes with the overflow flag and replays what was binned. The status record's overflow word tells which limit was reached.

Cores
-----

Each core link sends a draw token for every draw in the requested bin, then a tile end with ``tlast``. A core must keep the 32 state blocks it has received in the current pass, because a token carries only the blocks that changed since that core's last token. After a pass header every core receives all 32 blocks again with its first token.

Physical
--------

The die is 232.038 x 289.440 um and is fixed from RTL freeze on. Pins sit on the four edges as below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``s_axis_*``, ``tile_req_*``, ``m_status_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
   * - East
     - ``m_core0_*`` (south) to ``m_core5_*`` (north)
   * - South
     - ``l2_in_*``, ``fabric_clk``, ``fabric_rst_n``
   * - North
     - ``l2_out_*``, with bit n at the same x as ``l2_in`` bit n

The scan pins sit on the west edge beside the ends of their chains, and the layout flow places them after placement. Chains 0 to 15 lie in order from about 90 um to 230 um above the die's south edge, chain 16 at the south-west corner and chain 17 at the north-west corner. Take their exact positions from the block's LEF.

Signals route on M1 to M7 inside the block. M8 and M9 carry the power mesh, and you feed VDD and VSS from the top-level grid on M9. Static drop inside the block is held to 3% of the supply. In a hierarchy the drops of the levels add, so the top must keep its own share within what remains of its budget.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty for each corner, the final netlist, SPEF and the SDC of each mode into build/views. The Liberty views are written one corner per session, from an SDC without driving cells, so that the fast view carries the fast clock-to-output.
