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

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's own registers, and the block meets its part of the period with it at SS. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every port carries 4 fF. Both revisions have the same budgets, from ``constraints/srr_func.sdc``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Command input
     - ``s_axis_*``
     - ``clk``
     - 425 ps
     - 425 ps (``tready``)
   * - Tile requests
     - ``tile_req_*``
     - ``clk``
     - 340 ps
     - 340 ps (``ready``)
   * - Status stream
     - ``m_status_*``
     - ``clk``
     - 380 ps (``tready``)
     - 380 ps
   * - Core links
     - ``m_core0_*`` to ``m_core5_*``
     - ``clk``
     - 460 ps (``tready``)
     - 460 ps
   * - L2 read return
     - ``l2_in_*``, ``l2_out_*``
     - ``fabric_clk``
     - 430 ps
     - 430 ps
   * - Resets and scan
     - ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 425.5 ps
     - 425.5 ps
   * - Fabric reset and fabric scan
     - ``fabric_rst_n``, ``scan_in[17:16]``, ``scan_out[17:16]``
     - ``fabric_clk``
     - 476 ps
     - 476 ps

In scan shift (``constraints/srr_shift.sdc``) both clocks run at 10 ns, ``scan_en`` is held high, and every port has 4 ns outside the block.

Command processor
-----------------

- Send a configuration packet for every id before the first pass that names it.
- Present the next pass header only after every core has received every tile it needs from the previous pass. The block cannot see which tiles are still wanted: once the header is taken, the previous pass's chains are gone.
- In the base revision, keep ``base_version`` fixed between core resets, or set ``restart_versions`` in a pass's configuration. In the ECO revision you may also move ``base_version`` forward to reclaim versions, once no tile still to be replayed refers to the versions that it leaves behind. Watch the versions-free word of the status record and set ``restart_versions`` before it reaches zero. A restart costs the deduplication of the first draw of that pass.
- A pass that overflows completes with the overflow flag and replays what was binned. The status record's overflow word tells which limit was reached.

Cores
-----

Each core link sends a draw token for every draw in the requested bin, then a tile end with ``tlast``. A core must keep the 32 state blocks it has received in the current pass, because a token carries only the blocks that changed since that core's last token. After a pass header every core receives all 32 blocks again with its first token.

Physical
--------

The die is 239.868 x 299.160 um (71,759 um2) and is fixed from the RTL freeze of release 1.1 on. Release 1.0 had a die of 232.038 x 289.440 um. Pins sit on the four edges as below.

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

The scan pins sit on the west edge beside the ends of their chains, and the layout flow places them after placement. Chains 0 to 15 lie from about 26 um to 241 um above the die's south edge, chain 16 at the south-west corner and chain 17 at the north-west corner. Take their exact positions from the block's LEF.

Signals route on M1 to M7 inside the block. M8 and M9 carry the power mesh, and you feed VDD and VSS from the top-level grid on M9. Static drop inside the block is held to 3% of the supply. In a hierarchy the drops of the levels add, so the top must keep its own share within what remains of its budget.

Scan chains
-----------

The block has 18 chains of SDFH flops, whose ``QN`` drives the next scan input, so every stage inverts. Chains 0 to 15 shift on ``clk`` and chains 16 and 17, the pass-through flops, on ``fabric_clk``. Hold ``scan_en`` high and shift at 100 MHz or slower. In the base revision, chains 0 to 15 hold 1,912 or 1,913 flops each and chains 16 and 17 hold 577 each. The ECO revision's new flops join the chains next to flops on their own clock leaves: they lengthen chain 4 to 1,924 flops, chain 5 to 1,925, chain 6 to 1,917 and chain 7 to 1,923, and the other chains keep the base's lengths (layout of 8bf6240, run r28).

Revisions
---------

The two revisions have the same ports, pins, pin order, outline, macros and clock tree, so either drops into the same place at the top. The ECO revision is the base's routed layout with two changes made on it by script.

.. list-table::
   :header-rows: 1

   * - Change
     - What you see at the ports
   * - Cross-pass references
     - A dictionary hit on a version that predates the pass's ``base_version`` is refused and becomes a miss (see :doc:`interface`, Versions).
   * - Bank arbitration
     - Each block-store bank grants first to an engine whose prefetch buffer is empty for its core, with the block it sends next neither held nor on its way. Words and their order are unchanged, only their timing moves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Instances added or moved against the base
     - none
     - 195 (0.064%) by the first stage and 1,784 (0.587%) by the second: the new cells, fill around them, and logic cells of the base that the repair moved or resized; no register or clock-tree cell moved (r30)
   * - Setup at SS, hold at FF (sign-off)
     - +8.2 ps, +9.5 ps (r30)
     - +7.3 ps, +9.5 ps (r30)
   * - Static IR drop, VDD and VSS (sign-off)
     - 1.92%, 1.94% (r30)
     - 1.92%, 1.94% (r30)

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty for each corner, the final netlist, SPEF for each corner and the SDC of each mode, for the base revision into ``build/base/views`` and for the ECO revision into ``build/eco/views``. The Liberty views are written one corner per session, from an SDC without driving cells, so that the fast view carries the fast clock-to-output.
