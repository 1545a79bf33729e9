Sign-off of both revisions on the RTL of 6cee221
================================================

Each revision was built from an empty ``build/`` in a clean clone and signed off with one command at eight threads and eight jobs, with ``--record``, which rewrote the revision's rows of ``runs/signoff.csv``. The release bars (``--release``) were not applied, because ``signoff/pending`` lists the six-engine misses of run r23.

Base revision
-------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a clean clone of d84fc02 ended in 56 minutes with make exit 0:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 940 s
   PASS  slack        36 of 36 items passed, 946 s
   PASS  ir           2 of 2 items passed, 1580 s
   PASS  mutants      2 of 2 items passed, 2152 s
   PASS  drc          3 of 3 items passed, 2168 s
   SIGNOFF PASS srr-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +32.6 ps at SS and hold +9.5 ps at FF (+27.5 ps at SS). Static IR drop was 1.92% on VDD and 1.94% on VSS, sign-off's synthesis counted 84,804 cells, 28 of 30 mutants and 20 of 20 control mutants were caught (survivors 16 and 17 as before), and coverage was 99.43% of lines and 99.31% of branches. The project's checks all passed: floorplan (starting utilization 55.99%), route (no router violation), the four-state run, the scan shift of 18 chains (longest 1,913 flops), the clock report (port registers within 25.4 ps at SS), equivalence of the routed netlist with the RTL (exit 0) and the mutant proofs (5 of 5 and 13 of 13).

The same command on the layout of dcea23f, before the routed repair chose the port references again, had failed hold at SS by 0.2 ps and one slew by 0.7 ps, with every other check passed (run r24).

ECO revision
------------

``make signoff VARIANT=eco THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a clean clone of ddafcf2 built the base again, with the same figures, and both ECO stages on it, and ended in 57 minutes with make exit 0:

.. code-block:: text

   count_changes: added and moved 248, 0.081% of the base's instances (limit 1.0%)
   count_changes: added and moved 2650, 0.864% of the base's instances (limit 1.0%)
   PASS  electrical   13 of 13 items passed, 752 s
   PASS  slack        36 of 36 items passed, 760 s
   PASS  mutants      2 of 2 items passed, 1786 s
   SIGNOFF PASS srr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup was +32.1 ps at SS and hold +9.5 ps at FF (+27.4 ps at SS). Static IR drop was 1.92% on VDD and 1.94% on VSS, sign-off's synthesis counted 84,746 cells, coverage was 99.44% of lines and 99.32% of branches, and 28 of 30 mutants and 20 of 20 control mutants were caught. The two survivors, numbered 18 and 19 in this revision, are the same two changes that the project's proofs cover (the state store's address bit 5 and bit 14 of a link word). The flow read the second stage at +4.2 ps setup against the tree build's port references, +10.06 ps hold at FF and +27.1 ps on the bank grants. The project's checks all passed: route, the four-state run, the scan shift of 18 chains (longest 1,935 flops), the clock report, the three equivalence proofs (first stage against its RTL, the revision's synthesized netlist against its RTL, the routed netlist against that netlist, exit 0 each) and the mutant proofs (5 of 5 and 13 of 13).

The same command on the layout of d84fc02, before the ECO repair held slews to 310 ps, had failed one item, ``slew/func/SS: 1 pins over; worst _105316_/A 0.3319 ns (at most 0.32)``, on a base wire that the second stage had lengthened. That run was then stopped during its last four checks (sdc, clocks, constrained and exceptions, which ended in ERROR for it), and every check before them had passed.

CI
--

``.ci/run`` on a clean clone of 190cb26, with nothing in its environment but ``PATH`` and ``FLOW_HOME``, passed in 20 minutes 36 seconds (``ci: done``), while the first ECO sign-off shared the machine. The commits after it change the ECO stage's repair, which CI does not run, and documents.
