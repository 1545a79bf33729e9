Older fetch at an odd prefetch depth
====================================

At an odd ``PREFETCH_DEPTH`` the ECO revision's bound of 8 idle edges before a block word did not hold, although it held at the built depth of 6. This run mended the pick of the older fetch in the RTL that both revisions share, added a bench run at the other accepted depths and signed off both revisions again on the changed RTL.

Cause and change
----------------

Slot i of the prefetch buffer fills from lane i mod 2. At an odd depth D the last slot and slot 0 both belong to lane 0, so the version for slot 0 is loaded only after the last slot's fetch is granted. With the reserve pointer at slot 1 the two waiting fetches are therefore those of slot 0 (lane 0) and slot D - 2 (lane 1), and slot D - 2 is the older. ``older_lane`` in ``replay_out`` took the slot two before the pointer, which is slot D - 1 on lane 0, so it named the younger fetch and the bank pick gave it the engine's grant. The urgent engine stayed urgent, since its read slot's block was not on its way, and the urgent pointer moved on through the other five engines before the read slot's fetch was granted. The earlier mend of the odd-depth wrap (design review DR30) covered the pointer at slot 0 only.

From 08f52be ``older_lane`` is also set for lane 1 when the depth is odd and the reserve pointer is at slot 1. At depth 6 the added term is a constant zero. The fetch model, the plan, the protocol model document and design review DR30 and DR31 give the same rule (425ffe9).

Bench
-----

The ECO bench has a run ``one_bank`` that plays ``tests/eco/cases/one_bank.txt`` alone with the wait check, and ``make VARIANT=eco bench-depths`` plays it on copies of the ECO RTL at depths 1 to 5 and 7 (3db8fa3). CI and ``make signoff VARIANT=eco`` run it. The copies with ``replay_out.sv`` of ec9fc43 and with that of 08f52be gave:

.. list-table::
   :header-rows: 1

   * - ``PREFETCH_DEPTH``
     - ec9fc43
     - 08f52be (in the ECO sign-off below)
   * - 1
     - pass, longest wait 7 edges
     - pass, 7 (5 on core 3)
   * - 2, 4
     - pass, 7
     - pass, 7
   * - 3
     - ``BENCH FAIL core4 waited 10 edges with its core ready for a block word, at most 8 expected``
     - pass, 7
   * - 5
     - ``BENCH FAIL core2 waited 9 edges ...``
     - pass, 7
   * - 7
     - ``BENCH FAIL core3 waited 9 edges ...``
     - pass, 7

With the bound lifted in a scratch copy of the bench, ec9fc43 waited up to 12, 13 and 13 edges at depths 3, 5 and 7. The base bench's six-engine case at depth 7 on the mended RTL still sends 3 block words late, all in segment 36, as in the plan's depth table. The protocol models ran again with the mended pick (``make model``'s fetch runs) and passed with their former state counts, because their two-version runs form no pair.

Sign-off
--------

A clean clone of 425ffe9 with an empty ``build/`` ran ``make signoff`` and then ``make signoff VARIANT=eco``, each with ``SIGNOFF_FLAGS=--record``, ``SIGNOFF_JOBS=8`` and ``THREADS=8``, one after the other, so the ECO revision was built on the base just signed off. Both ended with make exit 0, in 45 and 52 minutes:

.. code-block:: text

   SIGNOFF PASS srr-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Synthesis gave 84,283 cells as before, and every flow figure equals r29's: in the base the hit decision +94.39 ps, the bank grants +182.94 ps and setup +3.13 ps in the final report, and in the ECO revision +93.42 ps, +12.66 ps and +1.93 ps, with 195 and 1,784 instances added or moved (0.064% and 0.587%). ``--record`` wrote the same ``runs/signoff.csv`` as r29.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base
     - ECO revision
   * - Setup at SS
     - +8.2 ps
     - +7.3 ps
   * - Hold at FF / SS
     - +9.5 / +24.0 ps
     - +9.5 / +24.0 ps
   * - Static IR drop, VDD / VSS
     - 1.92% / 1.94%
     - 1.92% / 1.94%
   * - Cells, sign-off's synthesis
     - 84,258
     - 84,678
   * - Same-bank rate
     - 0.968
     - 0.989
   * - Mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.44% / 99.32%
     - 99.45% / 99.33%

The survivors are mutants 4, 11, 17 and 18 in the base and 4, 11, 19 and 20 in the ECO revision, as in r29. The ECO bench's ``review`` run waited at most 7 edges on every core. Every project check passed: floorplan, route (no router violation), the four-state run, the scan shift, the clock report, equivalence (exit 0 in each step), the mutant proofs (5 of 5 and 13 of 13) and, in the ECO revision, the depth runs (6 of 6).

Continuous integration
----------------------

A clean clone of 80e72c0, with nothing in its environment but ``PATH`` and ``FLOW_HOME``, passed ``.ci/run`` in 22 minutes 15 seconds (exit 0), after both sign-offs had ended. It ran the six depth runs, and its mutant runs drew the same survivors as sign-off (4, 11, 17 and 18 in the base; 4, 11, 19 and 20 in the ECO revision).

What stays open
---------------

The six-engine rate on tokens that carry the changed blocks of several draws is still missed in both revisions (``signoff/pending``), so the design is not signed off. No run with the release bars was made.
