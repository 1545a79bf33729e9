The base laid out again for the port-register reset
===================================================

The RTL of 6cee221 differs from release 1.1 only in the reset of the input port's valid flop (run r23), so the whole flow ran again on it. All builds here are at eight threads. The flow takes about four minutes from synthesis to GDS, and the ECO stages about three.

Synthesis gave 84,829 cells (83,961 for release 1.1, rebuilt here with the same figures as r20), and the floorplan check read a starting utilization of 55.99%.

Bank-grant margin
-----------------

The first layout met timing in the flow (setup +14.2 ps, hold +10.0 ps), but the bank-grant group, which the base keeps 120 ps ahead of the clock for the second ECO, ended at +91.3 ps, against +137.7 ps in release 1.1. The worst path ran from a lane's version register of engine 3, through an SDFHx1 output with a fan-out of 8 and an INVx2 with a fan-out of 18 into the shared-read compare, to the held count of engine 1. The group read +156 ps after the tree but +39 ps at global route, where the repair timed it against the full cycle, and the routed repair, which times it against a cycle 120 ps short, stopped at -29.6 ps on that target:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack -29.647, total -884.955, hold slack 10.003, pins at or over limits 0.
   [INFO RCX-0912] Round 2 undone: too little gain.

On that base the second ECO stage closed at +13.5 ps but added or moved 3,417 instances, 1.116% of the base's, over the 1% limit, because its repair had to make up the missing margin. A routed repair allowed every gain (a trial) gained 0.5 ps. The global-route repair and the power recovery after it now time the bank-grant paths with the same margin (a25754c). The group then read +148.0 ps at global route and +142.0 ps after routing.

Port references at sign-off
---------------------------

Sign-off of that base (clean clone of dcea23f, ``--record``) passed every check but two:

.. code-block:: text

   fail hold/func/SS: -0.000231 ns (at least 0), tile_req_bin[29] to g_engine[3].u_walk.port_bin[5]$_DFF_P_/D; 1 of 66111 endpoints miss
   fail slew/func/SS: 1 pins over; worst wire57488/Y 0.3207 ns (at most 0.32)

Setup was +46.7 ps at SS and hold +0.7 ps at FF. The flow had read the hold path at +23.0 ps. Its budgets referred the ports to ``g_engine[0].u_out.g_prefetch[1].block[52]``, chosen as the register nearest the mean clock arrival when the tree was built, whose routed arrival at the slow corner was 22 ps after that of sign-off's reference, chosen on the routed layout. The routed repair now chooses the references again on the extracted routed tree before it repairs, and holds data slews 10 ps under the 320 ps limit (d84fc02). The flow then read hold at +0.95 ps before the repair and +10.05 ps after it, and 26 data pins within 10 ps of the slew limit were repaired. The constraints that the flow writes keep the references of the tree build, so the final report and the ECO stages still time the ports against them: the final report reads setup at +4.1 ps, at an input from a core link's ``tready``, where sign-off reads +32.6 ps worst (run r25).

Figures (flow)
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r20, r21)
     - First layout (0729872)
     - This layout (d84fc02)
   * - Setup at SS, routed repair's view
     - +35.5 ps
     - +35.9 ps
     - +24.5 ps (against the routed references)
   * - Hold
     - +10.2 ps
     - +10.05 ps
     - +10.05 ps
   * - ``hit_decision`` / ``bank_grant``
     - +109.6 / +137.7 ps
     - +112.1 / +142.0 ps
     - +112.1 / +142.0 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - SLVT share
     - 4.3%
     - 4.4%
     - 4.4%
   * - First ECO stage, instances added or moved
     - not recorded
     - 248 (0.081%)
     - 248 (0.081%)
   * - Second ECO stage, setup / instances added or moved
     - +21.4 ps / 1,423 (0.466%)
     - +20.5 ps / 2,715 (0.886%)
     - +3.9 ps at a core-link input, against the references of the tree build / 1,031 (0.336%)
   * - Second ECO stage, ``bank_grant`` / ``empty_to_grant``
     - +22.1 / +31.8 ps
     - +28.6 / +60.3 ps
     - +12.6 / +16.6 ps
   * - Second ECO stage, hold at FF
     - +10.2 ps
     - +10.06 ps
     - +8.2 ps

No remapped gate lay below a grant in these layouts, so the second ECO rebuilt none. The ECO repairs held every clock-tree cell and register in place (36,542 in the first stage and 36,552 in the second).
