# Malaga-SRR

Malaga-SRR is the state capture and replay unit of a tile-based mobile GPU. During binning it takes the command processor's AXI4-Stream, merges state writes into 32 state blocks of 256 bits, stores one copy of every distinct block version, and records for each of 256 bins the chain of draws that cover it. During replay six engines walk those chains for the tiles that the shader cores request, and send each core only the blocks that changed since the last draw it saw. The L2 read-return bus crosses the block from south to north in two register stages on the fabric clock.

It is one flat ASAP7 block at 851 ps (1.175 GHz) at the SS corner, with 84,283 cells after synthesis of the RTL of d66a6b0 (first estimated at about 85,000) and 25 SRAM macros.

![Routed layout](doc/layout.png)

The picture comes from `make picture` on the finished base layout of run r28, which runs r29 and r30 built again with the same figures (macros in green, standard cells in grey, with wires, supplies and filler cells left out). The pass-through bands lie along the south and north edges.

## Status

The design is not signed off, because the six-engine replay rate is missed on tokens that carry the changed blocks of several draws (listed in `signoff/pending` and below). Both revisions were laid out and signed off in a clean checkout of 425ffe9 (r30): the base on the RTL of 08f52be and the flow of 8bf6240, and the ECO revision with the patches and netlist stages of 47ecedd and the bench of 3db8fa3. `make signoff` and then `make signoff VARIANT=eco`, with `SIGNOFF_FLAGS=--record`, ended in SIGNOFF PASS with 28 and 29 checks, where the rate check passes the miss only through its known-miss lists, and every project check passed. Their figures equal those of r29, the layout of d8e07f7, since the RTL change is a constant at the built depth. No run with the release bars (`--release`) was made. What changed since release 1.1, and why:

- **One-cycle core reset.** A core reset one cycle long left a word held in the input port, and the first packet after the reset was dropped (a lost configuration, or a pass whose completion never came). The port's valid flop now resets with the core (6cee221, r23).
- **Fetch pairs in one bank.** Both fetches of an engine may now wait on one block-store bank, and the bank grants them in turn, older first (d66a6b0). A run of one bank in a token was read one block per turn of the round robin before, which sent block words late when six engines replay tokens that carry the changed blocks of several draws. The late words of the six-engine case fell from 4 and 7 to 2 in each revision, and over 68 block sets from 212 to 79 and from 244 to 66 (r26, r28).
- **Older fetch at an odd depth.** At an odd `PREFETCH_DEPTH` the last slot and slot 0 both fill from lane 0, and with the reserve pointer at slot 1 the pick named the younger of an engine's two fetches in one bank. In the ECO revision an urgent engine's grant then went to that fetch, and at depths 3, 5 and 7 a core waited up to 13 idle edges where the bound is 8. The pick now takes lane 1 there, and at the built depth of 6 the added term is a constant zero (08f52be). The ECO bench plays `one_bank.txt` at depths 1 to 5 and 7 as well (`make VARIANT=eco bench-depths`), which failed at 3, 5 and 7 before the change (3db8fa3).
- **ECO urgency by the read slot.** In the ECO revision an engine is now urgent while the block of its read slot, the block it sends next, is neither held nor on its way. The flag counted any block held or in flight before, so with both fetches in one bank an engine whose younger fetch was served first lost its priority, and in a one-bank replay of shared versions its core waited up to 75 idle edges where the plan's bound is 8. The ECO bench's `review` run now plays that case (`one_bank.txt`), and its longest wait is 7 edges. The ECO revision's same-bank rate rose from 0.956 to 0.989 (1574786, 47ecedd, r29).
- **Bank-grant margin.** The second ECO's urgent round robin costs about 170 ps with the pairs, so every repair of the base now holds the bank-grant paths 180 ps short of the cycle, in place of 120 ps (8bf6240, r28).
- **Four-state run.** It now plays a real case with a core reset in mid-binning, on all six core links with back-pressure, and fails when it sees no traffic (r23).
- **Layout.** The routed repair refers the port budgets to the routed clock tree and holds data slews 10 ps under the limit (r24), and the final report reads the ports in the same way (r27). The ECO repair holds slews as well.
- **Specification.** The interface now states the capture hold's bound, the rate promise by depth, with the tokens that carry the changed blocks of several draws named as a miss, the fetch pairs, and eight rules that it left open.

**Release 1.1** is commit f46fae4, and what was signed off there still holds for that commit (r20 to r22). **Release 1.0** is commit 6cbcaa1 (runs r09 to r13).

| Target | Limit | Base revision (425ffe9; r30) | ECO revision (on that base; r30) |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 851 ps, 25 ps uncertainty, 5% OCV | +8.2 ps worst (sign-off); +3.1 ps in the flow's final report | +7.3 ps worst (sign-off); +1.9 ps in the flow's final report |
| Hold at FF and SS | 8 ps uncertainty | +9.5 ps worst at FF, +24.0 ps at SS (sign-off) | +9.5 ps at FF, +24.0 ps at SS (sign-off) |
| ECO path groups, setup at SS (flow) | base keeps 60 ps on the hit decision and the flow's 180 ps margin on the bank grants | `hit_decision` +94.4 ps, `bank_grant` +182.9 ps | +93.4 ps and +12.7 ps |
| Instances added or moved by the ECOs | at most 1% of the base's | none | 195 (0.064%) by the first stage and 1,784 (0.587%) by the second; sign-off's frozen check passed (6 of 6) |
| Equivalence | proven | routed netlist proven by sign-off (equiv, 6 of 6) and by the project's check (exit 0) | sign-off's equiv and rtl checks, 6 of 6 each; the project's check proves the first stage against its RTL and the last through the revision's synthesized netlist (exit 0 each) |
| Cells after synthesis | about 85,000 | 84,283 at `PREFETCH_DEPTH` 6 (84,258 in sign-off's synthesis), the depth nearest the estimate (86,668 at 7, r28) | 84,678 (sign-off's synthesis) |
| SRAM macros | 25 | 25 | 25 |
| Starting utilization | 56%, outline fixed at RTL freeze | 55.95% (floorplan check, within 0.5 points) | the base's outline |
| Outline | 1.25 times as tall as wide; die 71,500 to 73,500 um2 | 1.252; 71,759 um2 | the base's outline |
| SLVT share | at most 28% | 3.8% in the flow's final report | 4.0% in the flow's final report |
| Static IR drop | at most 3% per rail | 1.92% on VDD, 1.94% on VSS (estimate: SRAM power as the limits give it) | 1.92% and 1.94% |
| DRC and LVS | no class beyond a stock block's | DRC 3 of 3 items, LVS 7 of 7 (metal traced to the pins of cells and SRAMs) | DRC 3 of 3, LVS 7 of 7 |
| Replay rate, slowest engine | at least 1.0 word per cycle | 1.000 on the workload; in the six-engine case 2 block words late in segment 38, listed (missed) | 1.000 on the workload; the same 2 block words late, listed (missed) |
| Capture rate | at least 1.0 block per cycle | 1.000 | 1.000 |
| Tile request to first word | at most 9 cycles | 9 | 9 |
| Empty engine's wait for a block word (ECO bench) | at most 8 idle edges (interface, Where requests meet) | not a rule of the base | at most 7 in every run with the wait check; 7 on every core in `one_bank.txt` (sign-off's bench), and at most 7 at depths 1 to 5 and 7 (`bench-depths`) |
| Same-bank rate | reported, no goal | 0.968 | 0.989 |
| Bench coverage | 90% of lines and branches | 99.44% of lines, 99.32% of branches | 99.45% and 99.33% |
| Mutants | the limits' scores | 26 of 30 and 20 of 20; survivors 17 and 18 proven invisible at the ports, survivors 4 and 11 open | 26 of 30 and 20 of 20; the same four survivors (numbered 4, 11, 19 and 20 here) |

## Open items

- **Six-engine rate on tokens of several draws.** When a token carries the changed blocks of several draws, its consecutive blocks can lie in one block-store bank. Both revisions send 2 block words 2 cycles late in segment 38 of the six-engine case, and over 68 block sets on copies of the RTL 79 in the base and 66 in the ECO revision (r28, and 66 again after the ECO change of r29). What remains comes from the order of the bank grants: the round robin that the requirements give the base, and the second ECO's priority, which acts only once a buffer is empty. Grants ordered by how soon each block is needed left 4 late words over the 68 sets (r26), but that replaces the stated arbitration and needs the customer's decision. Three changes of the fetch within the stated arbitration have missed the target: a round robin over the fetch ports (93 and 84 late words, r26), the fetch pairs as built (r28), and a third fetch lane per engine, tried on copies, which left 54 late words in the base for about 10% more cells (r29). The misses stand in both known-miss lists and in `signoff/pending`.
- **Mutants 4 and 11.** Two mutants of the fetch pairs survive the bench: a lost share of one read between the two fetches of engine 4 (`same_version[105]` stuck at 0) and a bank-0 arbiter that never keeps its pointer for a pair (`stayed` stuck at 1). Both change only the timing of block words, and no case of the bench yet makes them late. They keep the numbers 4 and 11 in the ECO revision.
- **Port references in the ECO stages.** The ECO stages time the ports against the reference registers that the tree build chose, as the base's written constraints name them, while the routed repair, the flow's final report and sign-off choose them on the routed tree (r27).
- **Grant gates remapped by the floorplan's repair.** The base marks its 24 grant nets only after the floorplan's repair. The second ECO builds again any gate below a grant that the repair formed from the grant's own terms, and checks each by simulation (r21); this layout had none. A gate that it could not rebuild within three levels of the synthesized netlist stops the stage with a message.
- **Direct equivalence of the ECO layout.** The equivalence checker gave no answer on the ECO revision's routed netlist against its RTL (exit 2 after 15 minutes, r21), so the project's check proves it through the revision's synthesized netlist in two steps (`equivalence-eco`). Sign-off's own equiv and rtl checks compare the layout directly and pass.
- **Start hold.** The rate depends on holding a stream's first mask word until four blocks are buffered. With three, one ECO word of the six-engine case came late (r14). The first-word latency is unchanged.
- **Lost-share case.** Segments 34 to 36 of the six-engine case catch a lost share of a read only while the bank is exactly full, and a change of the arbiters' start order could make them fail on correct RTL (tb/README.rst, Limits of the bench).
- **Four-state run.** It plays one short case and compares no data, and engines 1 and 3 send only 2 to 4 words in it (r23).
- **Protocol model.** `make model` runs the fetch model at depth 2 with three versions, and at depth 3 and with the bank priority with two versions only; with three versions those two did not finish in 15 minutes. No run of the model shows the lane-port condition of the load needed, and none reaches the pick of the older fetch at an odd depth's wrap, which the ECO bench's depth runs cover (doc/protocol_model.rst).
- **Mutants 17 and 18** (19 and 20 in the ECO revision) survive and are proven unable to reach the ports (`make mutant-proof`, `make mutant-proof-link`).

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, runs the reference model's self-test, runs the testbench and its coverage on the RTL and the mutants through `signoff`, does the same for the ECO revision's RTL with its own cases and plays one of them at the other accepted prefetch depths, runs the four-state simulation, synthesizes and lays out the block at full size through detailed routing and the final report, checks the placed design with `signoff run --early`, holds it to the floorplan and scan targets, holds the routed layout to zero router violations and no negative slack that `signoff/pending` does not list, simulates a shift through every scan chain of the routed netlist and proves that netlist equal to the RTL. It also runs the proof of the state-store mutant on both revisions (`make mutant-proof`, which needs yosys, sby and yices). A clean run of 6cbcaa1 took 29 minutes at `THREADS=8` and used 4.2 GB of disk under `build/`, and one of 150533f, with nothing in its environment but `PATH`, took 14 minutes on an otherwise idle machine (run r13). A clean clone of 09dce39, release 1.1, passed in 21 minutes with nothing in its environment but `PATH` and `FLOW_HOME` (run r22), one of 6e3dcd0 in 21 minutes in the same way (exit 0, run r28), one of 1b0a425 in 22 minutes (exit 0, run r29), and one of 80e72c0 in 22 minutes (exit 0, run r30). `FLOW_HOME` defaults to `/opt/orfs/flow`. `.ci/run` stops at the start when less than 12 GB is free there, since a full disk would otherwise end the run half an hour in with a missing layout file.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make place` | synthesis, and the floorplan and placement |
| `make unit-cells` | cells and registers of each unit, set against the flat synthesis, in `build/base/synth/units.rpt` |
| `make cts grt route final` | the later stages, each redone only when the content of its inputs changes |
| `make signoff` | builds to GDS, runs the whole sign-off (about 32 GB with eight jobs; run one at a time) and then the project's own checks |
| `make eco` | the ECO revision on the routed base: both ECO stages with their change counts and timing reports, the final report and GDS in `build/eco` |
| `make signoff VARIANT=eco` | builds the base and the ECO revision, runs the whole sign-off of the ECO revision (`signoff/srr-eco.toml`) and its project checks, the equivalence of each ECO stage among them (the last through the revision's synthesized netlist) |
| `make bench VARIANT=eco`, `make mutants VARIANT=eco` | the ECO revision's bench with its cases, and its mutants |
| `make bench-depths VARIANT=eco` | the ECO bench's `one_bank.txt` with its wait check on copies of the ECO RTL at `PREFETCH_DEPTH` 1 to 5 and 7 (about 2.5 minutes) |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of each mode, in `build/base/views` and `build/eco/views` |
| `make clock-report` | insertion delay and skew at the port registers, for each corner |
| `make function` | testbench, coverage and mutants |
| `make mutant-proof` | the proof that mutant 17 is equivalent at the ports, with a visible mutant as a control (about a minute) |
| `make mutant-proof-link` | the proof that mutant 18 cannot reach the ports, with visible changes as controls (about 6 minutes with four jobs) |
| `make model` | the Murphi protocol models, outside CI (needs the `rumur` package; about 15 minutes at four threads) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make picture` | the layout picture (needs ImageMagick's `convert`) |

The project needs the `signoff` command installed on the machine, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are described in [tools/README.rst](tools/README.rst). `build/` can be a link to a folder elsewhere.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, records and behaviour, enough to verify from
- [doc/protocol_model.rst](doc/protocol_model.rst): the Murphi models of the replay protocol and the dictionary pipeline
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [tb/README.rst](tb/README.rst): the testbench and its runs
- [runs/README.rst](runs/README.rst): the runs table and records
