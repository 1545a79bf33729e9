Second ECO on the two-lane base
===============================

The second ECO was rebased onto the two-lane fetch (b4bdd18) and passes its bench on the RTL in every run, with the wait check and an empty known-miss list (``make bench-eco``: bench 16 of 16, coverage, mutants 28 of 30 with the two proven survivors). Its layout stage on the new base did not close. The first ECO's stage closed in every attempt below (setup +20.6 ps, 162 instances added, 0.053%).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Base
     - Second stage
   * - Patch as rebased, empty flag from the buffer's filled bits and the block store's return registers through logic
     - r15 layout, bank-grant group +68.3 ps
     - setup -98.1 ps, ``bank_grant`` -40.1 ps; 1,454 instances added or moved (0.476%)
   * - Empty-flag gates split by place, then the patch module synthesized to a shorter budget
     - the same
     - -79.5 ps, then -93.6 ps
   * - Bank-grant margin of 120 ps in the base's repairs, busy register per engine, any-urgent flag in two levels
     - bank-grant group +138.7 ps
     - -37.8 ps, every failing end a reserved-slot count behind the grants
   * - Reserved-slot count picked at the last gate (RTL, 223e930)
     - +91.5 ps
     - 1,008 router violations after the incremental route (overflow 4,367 near (160.7, 143.6) um)
   * - Clock leaves within 25 um (0508934)
     - +99.5 ps, the signed-off base of r16
     - routed clean, but setup -528.8 ps: 381 of the 403 new cells were moved more than 12 rows
   * - Round robin anchored at its arbiter, and the nearest leaf alone for new flops (tried on the fourth base, both taken back)
     - +91.5 ps
     - 1,827 and 1,185 router violations

The trace of the third attempt showed where the time goes: the requests leave the two lanes' bank decode about 240 ps after their registers' clock, the patch module's urgent round robin took 170 to 184 ps, and the sharing of reads, the walk's load and the slot count took another 410 ps. The margin and the faster forms of the empty and any-urgent flags brought the stage from -98 ps to -38 ps. The later bases moved the congestion instead. The new cells are placed in the room of fill and decap cells near their targets, between the arbiters and the walks, and that room is where the crossbar's twelve return paths and the bank-grant repairs already crowd the routing.

What limits the stage is room for about 400 cells beside the arbiters in the routed base, not logic depth alone. The next attempt is to keep that room in the base, for example with a partial placement blockage over the arbiters' bins, and to measure the room on the routed base as the floorplan check measures the arbiters' density on the placed one. The ECO revision is therefore not signed off in release 1.1 so far, and ``signoff/pending`` lists it.
