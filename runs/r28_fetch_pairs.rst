Both fetches of an engine on one bank
=====================================

Run r26 found that the six-engine misses on small tokens come from the order of the bank grants, and that a round robin over the twelve fetch ports halved them. This run made a change of that kind in the RTL, in a form that keeps the engine-level grant nets which the second ECO edits, laid out both revisions again and signed them off.

Change
------

Before d66a6b0, the walk held a staged version while the engine's other port waited on the same bank, so a run of one bank in a token was read at one block per turn of the bank's round robin. Now both ports may wait on one bank. Each bank still arbitrates over engines. When the granted engine has both fetches there, the older one is read first (the slot two before the reserve pointer), and the new ``bank_arbiter`` keeps its pointer once, so that the other fetch is read in the next grant. A register of the arbiter records that its last grant kept the pointer, so an engine takes at most two grants of a bank in a row. Both rules read registers only.

Three forms were tried on copies before this one, all over the 68 block sets of r26:

.. list-table::
   :header-rows: 1

   * - Form
     - Base, late words (sets with none)
     - ECO revision
     - Committed case, base / ECO
   * - RTL of 6cee221
     - 212 (17)
     - 244 (13)
     - 4 / 7
   * - Pair picked by the lane granted here in the last cycle, pointer kept unless a lane was granted here then
     - 90 (31)
     - 83 (30)
     - 1 / 1
   * - The same, with the older fetch picked first
     - 77 (33)
     - 65 (37)
     - 2 / 2
   * - As built: older first, pointer kept once by the arbiter's own flag
     - 79 (33)
     - 66 (36)
     - 2 / 2

The first form failed the ECO bench: an urgent engine's grant went to its younger fetch, its buffer was then no longer empty, and its next block waited in the base round robin, 11 edges against the bound of 8 (run ``basic``). Picking the older fetch mended that. A review of the change from the requirements, the plan and the interface alone then showed that in the ECO revision urgent grants between the base arbiter's grants let the base pointer stay on one engine for a whole token (DR29), and that at an odd depth the lane of the next slot is not the older fetch's lane at the wrap (DR30). The arbiter's own flag and the slot two before the reserve pointer mend them. The review's high finding (DR28) concerns the ECO's urgency, which the requirement ties to an empty buffer, and stays open.

Bench and model
---------------

On d66a6b0 the bench passes in both revisions with two known misses each, block words 45 of draws 45 and 81 of engine 1 in segment 38, each 2 cycles late. The same-bank rate is 0.968 in the base and 0.956 in the ECO revision, and the ECO bench's longest wait is 7 edges (run ``basic``). Synthesis gives 84,283 cells at ``PREFETCH_DEPTH`` 6 and 86,668 at 7, so the depth stays 6.

The fetch model (Replay protocol models, Fetch model) now lets both fetches wait on one bank and splits a pair older first. It passes with every rule in place (1,001,326 states), and each removed rule that it can reach fails it. The wait bound stays at one cycle. The pair limit cannot be shown needed at the model's size.

Layout
------

The second ECO's urgent round robin costs the bank-grant paths about 170 ps with the pairs, against 115 ps before. On the first base of d66a6b0, laid out with the old margin of 120 ps, the base kept 136.7 ps on these paths and the ECO revision's final report read -42.6 ps (bank-grant group -35.1 ps). Two tries on the ECO side were stopped before their end, because their repairs read -74 ps and -94 ps: stronger cells for the ECO's request inverters and urgent OR, and a repair allowed to spend more area. With a margin of 180 ps (8bf6240) the base keeps 182.9 ps and the ECO revision 15.6 ps:

.. list-table::
   :header-rows: 1

   * - Flow figure
     - Base
     - ECO revision
   * - Setup, final report
     - +3.13 ps
     - +2.63 ps
   * - Hold, final report
     - +10.04 ps
     - +10.04 ps
   * - ``bank_grant`` / ``hit_decision``
     - +182.9 / +94.4 ps
     - +15.6 / +93.4 ps
   * - Router violations
     - 0
     - 0
   * - Instances added or moved
     -
     - 195 and 1,560 by the two stages (0.064% and 0.513%)

The base's worst path is now a clock-gating check in an engine's output (head mask to the skid's gate).

Sign-off
--------

Each revision was built from an empty ``build/`` in a clean clone of 8bf6240 and signed off with one command and ``--record``, which rewrote the revision's rows of ``runs/signoff.csv``. The two runs shared the machine, the base at eight threads and jobs and the ECO revision at six. Both ended with make exit 0:

.. code-block:: text

   SIGNOFF PASS srr-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base (52 min)
     - ECO revision (63 min)
   * - Setup at SS
     - +8.2 ps
     - +7.8 ps
   * - Hold at FF / SS
     - +9.5 / +24.0 ps
     - +9.5 / +24.0 ps
   * - Static IR drop, VDD / VSS
     - 1.92% / 1.94%
     - 1.92% / 1.94%
   * - Cells, sign-off's synthesis
     - 84,258
     - 84,578
   * - Mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.44% / 99.32%
     - 99.45% / 99.33%

Every project check passed: floorplan (starting utilization 55.95%), route (no router violation), the four-state run, the scan shift of 18 chains (longest 1,913 flops in the base and 1,925 in the ECO revision), the clock report, equivalence (exit 0) and the mutant proofs (5 of 5 and 13 of 13). Setup fell from +32.6 ps (r25) to +8.2 ps, because the wider bank-grant margin takes room from other paths: the base's worst path is now a clock-gating check in an engine's output.

Two new mutants survive in both revisions, and the mutant score fell from 28 to 26 of 30, which the limits still take. Mutant 4 (``same_version[105]`` stuck at 0) loses the share of one read between engine 4's two fetches of one version, and mutant 11 (``stayed`` of bank 0 stuck at 1) never keeps bank 0's pointer for a pair. Both only move block words in time, and no case of the bench yet makes them late. They are listed as open, with the earlier survivors 17 and 18, which stay proven.

Continuous integration
----------------------

A clean clone of 6e3dcd0, with nothing in its environment but ``PATH`` and ``FLOW_HOME``, passed ``.ci/run`` in 20 minutes 49 seconds (exit 0). Its mutant run drew the same survivors as sign-off (4, 11, 17 and 18).
