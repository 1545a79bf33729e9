ECO urgency by the read slot
============================

Since run r28 both fetches of an engine may wait on one bank. In the ECO revision that let an engine lose its urgency while the block it sends next still waited, and its core then waited far beyond the plan's bound of 8 idle edges. This run added a case that shows it, mended the second ECO's empty flag, tried a third change of the fetch for the six-engine rate, laid out the ECO revision again on the unchanged base and signed off both revisions.

Case
----

``tests/eco/cases/one_bank.txt`` (1574786, from ``model/gen_eco_cases.py``) allocates versions 0 to 319 in ten draws of bin 255, with a bucket for each content, and takes the 80 versions of bank 0 as a pool. Every block then takes a pool content, and 120 one-bin draws follow, each after 3 to 20 writes of random blocks with pool contents, so every lookup hits and every fetched version lies in bank 0. Each engine then requests 40 of those bins back to back with its core ready, so the six engines fetch the same versions at different times. The ECO bench's ``review`` run plays it with the wait check, which holds every block word to 8 idle edges.

On the second ECO's RTL of f9b210b the run failed on a wait of 13 edges. With the check off, the longest waits of the six engines were 42, 60, 49, 54, 74 and 75 edges, and 219 of 20,546 block words waited more than 8. The base RTL fails the case on a wait of 9 edges, which no bound of the base revision covers. The case sits in ``review`` and not in ``samebank``, so that the same-bank rate keeps its meaning.

Cause and change
----------------

The empty flag of the second ECO counted any block held in the buffer and any grant in flight on either lane. When an empty engine's younger fetch was served first, by another engine's read of the same version or by a grant at another bank, the flag dropped, although the block of the read slot still waited. That fetch then waited in the base round robin, which is held in every cycle in which some engine is urgent at the bank, and in this case nearly every cycle has one.

From 47ecedd the flag follows the read slot alone. A busy register per engine is loaded with the read slot's block held at the next edge, or a grant moving into the second return register of that slot's lane, and a new register ``prefetch_lane`` keeps the lane of the read slot at the next edge. Beside the arbiters the engine is empty when the busy register is clear and the first return register of the registered lane holds no grant, so the flag still comes from registers alone. At the bank of the read slot's fetch, a grant of the engine always goes to that fetch, since the older of two fetches in one bank goes first, so the plan's bound of 3 and 8 idle edges now holds inside a draw token without the exception that the plan named before. The netlist stage (``eco/bank_priority.tcl``) builds the same logic from the D pins of the filled and read-slot flops: two AO222, an AO22 and an OR3 for the busy flag, an OR3 and a NOR3 for the lane, two DFFHQN flops, and an inverter and OA221 for each engine's empty flag. The frozen check of the ECO revision lets the six lane flops hang on existing clock leaves.

On the patched RTL all twelve ECO bench runs pass, and ``review`` with ``one_bank.txt`` has a longest wait of 7 edges on every core. The ECO cases' model test passes (6 tests). The ECO revision's same-bank rate rose from 0.956 to 0.989, since an engine whose next block waits now keeps its priority. Over the 68 block sets of run r26 the ECO revision still sends 66 block words late (36 sets with none), as before the change, since the flag changes only which engine is urgent.

A review of the change, from the requirements, the plan and the interface, closed DR24 and DR28 and found four more items (DR31 to DR34): the plan's Replay fetch named the older fetch by the rule of an earlier form, the plan's register table gave the busy flag on the wrong return register, the interface and plan stated the pair's back-to-back grants and the eleven-grant wait for the ECO revision too, and an engine with a later block held but none for its read slot is urgent while one with its next block in flight is not. The first three were mended in the documents and the fourth stands as the plan's reading of the requirement.

Six-engine rate: a third lane
-----------------------------

The fetch was tried with a third and a fourth lane, on copies of the RTL in simulation only, to see whether more fetches in flight per engine take away the late block words of tokens that carry the changed blocks of several draws. The figures are over the 68 block sets of r26, in the base revision. The copies were not kept.

.. list-table::
   :header-rows: 1

   * - Fetch (copy)
     - Late words over 68 sets (sets with none)
     - Same-bank rate
   * - Two lanes, pointer kept once, as built (r28)
     - 79 (33)
     - 0.968
   * - Three lanes, pointer kept up to twice
     - 61 (36)
     - 0.943
   * - Three lanes, pointer kept once
     - 54 (36)
     - 0.986
   * - Three lanes, pointer never kept
     - 118 (21)
     - not recorded
   * - Four lanes, pointer kept up to three times
     - 80 (30)
     - 0.929
   * - Four lanes, pointer kept once
     - 62 (30)
     - 0.987

With three lanes and the pointer kept once, the committed six-engine case sends no block word late, but 54 words over the 68 sets still are. On the heaviest set all three lanes of an engine were busy in only 9 to 23 of about 41,500 cycles, so the number of fetches in flight does not limit the rate. Synthesis to generic cells grew by 9.9% (157,344 cells against 143,119), which would take the block well past the estimate of about 85,000 cells. The change was not adopted. It is the third well-founded attempt after the round robin over ports (run r26) and the fetch pairs (run r28), and all three leave late words, because what limits the rate is the order of the grants (run r26), which the requirements state. The miss stays in ``signoff/pending`` and the README.

Layout
------

The base RTL, flow and constraints are unchanged since 8bf6240, and the base layout built again gave r28's figures: bank-grant group +182.94 ps, hit decision +94.39 ps, final report setup +3.13 ps. The ECO revision was laid out on it with ``THREADS=8``:

.. list-table::
   :header-rows: 1

   * - Flow figure, ECO revision
     - r28
     - r29
   * - Setup, final report
     - +2.63 ps
     - +1.93 ps (0 ends failing)
   * - Hold at FF / SS (final report / ECO stage report)
     - +10.04 ps / not in r28's record
     - +10.04 / +25.11 ps
   * - ``bank_grant`` / ``hit_decision``
     - +15.6 / +93.4 ps
     - +12.66 / +93.42 ps
   * - ``empty_to_grant`` / ``busy``
     - not in r28's record
     - +31.77 / +34.33 ps
   * - Instances added or moved by the first / second stage
     - 195 (0.064%) / 1,560 (0.513%)
     - 195 (0.064%) / 1,784 (0.587%): 929 added (299 of them fill or decap), 855 moved
   * - Cells placed by the second stage's netlist edit
     - not in r28's record
     - 468
   * - SLVT share
     - 4.0%
     - 4.0% (5,474 of 137,636 cells)

The project's equivalence check of the ECO layout (``equivalence-eco``) exited 0 in both steps.

Sign-off
--------

Each revision was built from an empty ``build/`` in a clean clone of d8e07f7 and signed off with one command and ``--record``: ``make signoff`` and ``make signoff VARIANT=eco``, with ``THREADS=8``, so that the ECO revision's base is the base that was signed off. The two runs were started side by side, the base at eight sign-off jobs and the ECO revision at six. The ECO revision's run ended after its coverage check, when the machine ran out of memory and stopped its sign-off process (make exit 2). Once the base's sign-off had ended, the same command was run again in the same clone at eight jobs. Its layout stages were current and were not run again, and it passed. Both ended with make exit 0:

.. code-block:: text

   SIGNOFF PASS srr-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base (62 min, sharing the machine)
     - ECO revision (52 min for the command run again)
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
     - 0.989 (0.956 in r28)
   * - Mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.44% / 99.32%
     - 99.45% / 99.33%

The base's figures equal r28's. The ECO revision's worst setup path is the base's, the clock-gating check in engine 1's output (head mask to the skid's gate). The ECO bench's longest waits were 7 edges in ``review`` (every core) and ``basic``, 3 in ``samebank`` and 0 in ``workload``, and both revisions listed the same two known misses of segment 38. The ECO revision's survivors are mutants 4, 11, 19 and 20, the same faults as the base's 4, 11, 17 and 18.

Every project check passed: floorplan (starting utilization 55.95%), route (no router violation, ECO setup +1.93 ps and hold +10.04 ps in the final report), the four-state run, the scan shift of 18 chains (longest 1,913 flops in the base and 1,929 in the ECO revision), the clock report, equivalence (exit 0; in the ECO revision the first stage against its RTL and the last through the revision's synthesized netlist) and the mutant proofs (5 of 5 and 13 of 13).

Continuous integration
----------------------

A clean clone of 1b0a425, with nothing in its environment but ``PATH`` and ``FLOW_HOME``, passed ``.ci/run`` in 22 minutes 22 seconds (exit 0), after both sign-offs had ended. Its mutant runs drew the same survivors as sign-off (4, 11, 17 and 18 in the base; 4, 11, 19 and 20 in the ECO revision).
