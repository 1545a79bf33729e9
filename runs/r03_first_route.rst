First routed layout and first full sign-off
===========================================

Commit a8873ca was taken from synthesis to GDS with ``make final_def THREADS=8``, in 9 minutes, and the whole sign-off was then started on it with ``signoff run signoff/srr.toml -j 4``.

Synthesis gave 69,294 cells with 27,807 registers at ``PREFETCH_DEPTH`` 7 (33,684 um2 with the macros). The floorplan sized the core at 227.286 x 284.580 um (64,681 um2, aspect 1.252, 55.9% utilization) in a die of 231.606 x 288.900 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2, utilization)
   * - Placement, ideal clocks
     - -53.4 clk, -1.2 fabric
     - -92.2
     - n/a
     - n/a
     - n/a
     - 37,427 (58%)
   * - Clock trees and repair
     - -57.1
     - -124.4
     - +4.6
     - n/a
     - n/a
     - 37,958 (59%)
   * - Global route and repair
     - -63.1
     - -152.3
     - n/a
     - 445 tracks on 438 edges of the adjusted capacity, all with free tracks
     - n/a
     - 40,259 (62%)
   * - Detailed route, repair on extracted wires
     - -23.6
     - -36.1
     - +10.0
     - n/a
     - 0
     - 40,530 (63%)

At placement the worst path ran from ``rst_n`` to the core-link valid flop of engine 0 at the east edge. It holds one gate, as the specification asks of every port handshake flop, and 424 ps of weak repeaters across the die that only the repair after the trees replaces.

After routing only two endpoints failed, both on the ready input of core link 2:

.. code-block:: text

   Startpoint: m_core2_tready (input port clocked by clk)
   Endpoint: g_engine[2].u_out.u_skid_gate.u_icg
                                   -23.60   slack (VIOLATED)

The output unit gated its output register and its skid register with enables that contained the core's ready. A clock gate's clock pin arrives about 186 ps before the mean leaf arrival that the port budget counts from, and it asks 53 ps of setup, so 460 ps of the 851 ps period outside and the gate's early clock left about 127 ps for the wire and two gates.

The sign-off run read the same two paths at -32.6 ps and -19.4 ps at the slow corner, 9 ps worse than the flow. Hold at the fast corner was +9.6 ps. Every check that reads the routed netlist (rtl, structure, crossings, equiv, power and ir) stopped on a netlist read error: the scan-output buffers that ``flow/scan.tcl`` creates had an instance and a net of one name, which a Verilog reader refuses. The run was stopped during DRC, after lock, design, size, placement, bench, grid, lvs and coverage had passed.

Fixes, in run r04:

- The output register's clock gate takes "a word to send" and the register holds by ready at its flops. The skid takes every pushed word, so its gate needs no ready either.
- Placement ends with a setup repair of the core clock's paths, so the reset and port nets get repeaters before the trees.
- Each scan-output buffer and its net have names of their own.
- The repairs aim for 15 ps of setup slack, which covers the difference between the flow's extraction and sign-off's.
