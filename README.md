# Malaga-SRR

Malaga-SRR is the state capture and replay unit of a tile-based mobile GPU. During binning it takes the command processor's AXI4-Stream, merges state writes into 32 state blocks of 256 bits, stores one copy of every distinct block version, and records for each of 256 bins the chain of draws that cover it. During replay six engines walk those chains for the tiles that the shader cores request, and send each core only the blocks that changed since the last draw it saw. The L2 read-return bus crosses the block from south to north in two register stages on the fabric clock.

It is one flat ASAP7 block at 851 ps (1.175 GHz) at the SS corner, with 83,961 cells after synthesis of the RTL of 223e930 with the bank grant nets kept (first estimated at about 85,000) and 25 SRAM macros.

![Routed layout](doc/layout.png)

The picture comes from `make picture` on the finished base layout of run r20 (macros in green, standard cells in grey, with wires, supplies and filler cells left out). The pass-through bands lie along the south and north edges.

## Status

**Release 1.1 is commit f46fae4**; the commits after it change documents and the runs of `make model` only. Both revisions pass `signoff run --release` in the new outline, each built from a clean checkout and signed off with one command, `make signoff` and `make signoff VARIANT=eco`, and every project check passed (r22). What changed since 1.0, and why:

- **Replay fetch.** Each engine now has two fetch lanes, and a stream's first mask word waits until four blocks are buffered. Release 1.0 sent five words late in the base and eleven in the ECO revision when six engines started tokens of many blocks together, because one fetch per engine held back its next fetch to a free bank. Both known-miss lists are now empty (r14). `PREFETCH_DEPTH` is 6, the depth nearest the size estimate. The RTL is frozen at 223e930.
- **Outline.** The outline is sized at 56% for the frozen netlist: die 239.868 x 299.160 um (71,759 um2), 55.92% starting utilization (r15). Release 1.0's outline started at 60% for its later RTL.
- **ECO readiness.** The base keeps the bank arbiters' 24 grant nets and a 120 ps margin on the bank-grant paths (r16, r20). The second ECO builds again the gates that the floorplan's repair had formed from three grants' own terms, which a mask on the grant's net would miss (r21). New flops spread over the nearby clock leaves by load: the ECO revision's hold at FF is +9.6 ps, against +5.3 ps in 1.0.

**Release 1.0** is commit 6cbcaa1 (with documents and CI fixes up to 414323d), and what was signed off there still holds for that commit: both revisions passed `signoff run --release` in the outline of 67,161 um2 (runs r09 to r13), with five six-engine words a cycle late in the base and eleven in the ECO revision as listed misses, and a starting utilization of 60%.

| Target | Limit | Base revision, 1.1 (layout of 2d1df0a; r20, r22) | ECO revision, 1.1 (layout of eb9dc75; r21, r22) |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 851 ps, 25 ps uncertainty, 5% OCV | +28.7 ps worst (sign-off); +40.3 ps on the layout released in r18 | +26.8 ps worst (sign-off); +21.4 ps in the flow; 1.0: +28.3 ps |
| Hold at FF and SS | 8 ps uncertainty | +9.6 ps worst at FF (sign-off) | +9.6 ps worst at FF (sign-off); 1.0: +5.3 ps |
| ECO path groups, setup at SS (flow) | base keeps 60 ps on the hit decision and the flow's 120 ps margin on the bank grants | `hit_decision` +109.6 ps, `bank_grant` +137.7 ps | +107.9 ps and +22.1 ps; 1.0: +134.7 ps and +16.2 ps |
| Instances added or moved by the ECOs | at most 1% of the base's | none | 1,423 (0.466%), no macro, register or clock-tree cell moved; 1.0: 726 (0.257%) |
| Equivalence | proven | routed netlist proven by sign-off (equiv, 6 of 6) and by the project's check (exit 0) | sign-off's equiv and rtl checks, 6 of 6 each; the project's check proves the first stage against its RTL and the last through the revision's synthesized netlist (exit 0 each) |
| Cells after synthesis | about 85,000 | 83,961 at `PREFETCH_DEPTH` 6 with the grant nets kept (83,931 without, 223e930), the depth nearest the estimate (86,589 at 7 for 132b481, r14) | 84,368 (sign-off's synthesis); 1.0: 80,369 |
| SRAM macros | 25 | 25 | 25 |
| Starting utilization | 56%, outline fixed at RTL freeze | 55.92% (floorplan check, within 0.5 points) | the base's outline |
| Outline | 1.25 times as tall as wide; die 71,500 to 73,500 um2 | 1.252; 71,759 um2 | the base's outline |
| SLVT share | at most 28% | 4.3% in the flow's final report | 4.4% in the flow's final report |
| Static IR drop | at most 3% per rail | 1.92% on VDD, 1.94% on VSS (estimate: SRAM power as the limits give it) | 1.92% and 1.94% |
| DRC and LVS | no class beyond a stock block's | DRC 3 of 3 items, LVS 7 of 7 (metal traced to the pins of cells and SRAMs) | DRC 3 of 3, LVS 7 of 7 |
| Replay rate, slowest engine | at least 1.0 word per cycle | 1.000 on the workload; no word late in the 36 segments of the six-engine case, known-miss list empty | 1.000 on the workload and no word late, known-miss list empty |
| Capture rate | at least 1.0 block per cycle | 1.000 | 1.000 |
| Tile request to first word | at most 9 cycles | 9 | 9 |
| Same-bank rate | reported, no goal | 0.798 | 0.945 |
| Bench coverage | 90% of lines and branches | 99.43% of lines, 99.31% of branches | 99.44% and 99.32% |
| Mutants | the limits' scores | 28 of 30 and 20 of 20; survivors 16 and 17 proven invisible at the ports | 28 of 30 and 20 of 20, the same two proven survivors |

## Open items

- **Grant gates remapped by the floorplan's repair.** The base marks its 24 grant nets only after the floorplan's repair, which remapped the gates below three grants in the released layout. The second ECO builds those gates again from the base's synthesized netlist and checks each by simulation (r21); a gate that it could not rebuild within three levels of the synthesized netlist stops the stage with a message.
- **Direct equivalence of the ECO layout.** The equivalence checker gave no answer on the ECO revision's routed netlist against its RTL (exit 2 after 15 minutes), so the project's check proves it through the revision's synthesized netlist in two steps (`equivalence-eco`, r21). Sign-off's own equiv and rtl checks compare the layout directly and pass.
- **Start hold.** The rate depends on holding a stream's first mask word until four blocks are buffered. With three, one ECO word of the six-engine case came late (r14). The first-word latency is unchanged.
- **Mutant 3 case.** Segments 34 to 36 of the six-engine case catch a lost share of a read only while the bank is exactly full, and a change of the arbiters' start order could make them fail on correct RTL (tb/README.rst, Limits of the bench).
- **Protocol model.** `make model` runs the fetch model at depth 2 with three versions, and at depth 3 and with the bank priority with two versions only; with three versions those two did not finish in 15 minutes. No run of the model shows the lane-port condition of the load needed (doc/protocol_model.rst).
- **Mutants 16 and 17** survive in both revisions and are proven unable to reach the ports (`make mutant-proof`, `make mutant-proof-link`).

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, runs the reference model's self-test, runs the testbench and its coverage on the RTL and the mutants through `signoff`, does the same for the ECO revision's RTL with its own cases, runs the four-state simulation, synthesizes and lays out the block at full size through detailed routing and the final report, checks the placed design with `signoff run --early`, holds it to the floorplan and scan targets, holds the routed layout to zero router violations and no negative slack that `signoff/pending` does not list, simulates a shift through every scan chain of the routed netlist and proves that netlist equal to the RTL. It also runs the proof of the state-store mutant on both revisions (`make mutant-proof`, which needs yosys, sby and yices). A clean run of 6cbcaa1 took 29 minutes at `THREADS=8` and used 4.2 GB of disk under `build/`, and one of 150533f, with nothing in its environment but `PATH`, took 14 minutes on an otherwise idle machine (run r13). A clean clone of f9245dc, with the six-engine case of release 1.1, passed in 18 minutes, and one of 09dce39, release 1.1, passed in 21 minutes with nothing in its environment but `PATH` and `FLOW_HOME`, on an otherwise idle machine (exit 0, run r22); the commits after it change documents and the Murphi runs of `make model`, which CI does not run. `FLOW_HOME` defaults to `/opt/orfs/flow`. `.ci/run` stops at the start when less than 12 GB is free there, since a full disk would otherwise end the run half an hour in with a missing layout file.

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
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of each mode, in `build/base/views` and `build/eco/views` |
| `make clock-report` | insertion delay and skew at the port registers, for each corner |
| `make function` | testbench, coverage and mutants |
| `make mutant-proof` | the proof that mutant 16 is equivalent at the ports, with a visible mutant as a control (about a minute) |
| `make mutant-proof-link` | the proof that mutant 17 cannot reach the ports, with visible changes as controls (about 6 minutes with four jobs) |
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
