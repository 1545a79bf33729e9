# Malaga-SRR

Malaga-SRR is the state capture and replay unit of a tile-based mobile GPU. During binning it takes the command processor's AXI4-Stream, merges state writes into 32 state blocks of 256 bits, stores one copy of every distinct block version, and records for each of 256 bins the chain of draws that cover it. During replay six engines walk those chains for the tiles that the shader cores request, and send each core only the blocks that changed since the last draw it saw. The L2 read-return bus crosses the block from south to north in two register stages on the fabric clock.

It is one flat ASAP7 block at 851 ps (1.175 GHz) at the SS corner, with 79,936 cells after synthesis (first estimated at about 85,000) and 25 SRAM macros.

![Routed layout](doc/layout.png)

The picture comes from `make picture` on the finished layout of run r07 (macros in green, standard cells in grey, with wires, supplies and filler cells left out). The pass-through bands lie along the south and north edges.

## Status

Both revisions are built in the same outline from this repository. The **base revision is signed off**: `make signoff`, run as one command from a clean checkout of 5376ba8 (run r09), rebuilt the layout of r07 and ended in SIGNOFF PASS with all 27 checks and every goal passed, and every project check after it passed. The **ECO revision** is the base's routed layout with the two functional ECOs applied by script (runs r10 and r11). Its whole sign-off (`signoff run signoff/srr.toml -D variant=eco --record`, r11) ended in SIGNOFF PASS with all 29 checks passed, the frozen check of ports, pins, pin order, outline and clock tree among them, and every goal, the die area included. Each ECO stage is proven equal to the RTL changed so far, and the two together add or move 726 of the base's 282,786 instances (0.257%).

RTL freeze holds from commit 21ec641, which ends the RTL change of the bin writer of one bin per cycle and the walk's earlier reads. The outline stays as the first RTL freeze (801f8e2) fixed it: die 232.038 x 289.440 um (67,161 um2), core 227.718 x 285.120 um (64,927 um2). A later RTL change needs a reason from a report, a review or a failing test, and the ECOs change the frozen design only through their patches and scripts.

**Release 1.0** is the commit that adds this line. Both revisions passed `signoff run --release` in run r12, with nothing pending and every recorded figure matched: the base at 55d5f8a (29 checks) and the ECO revision in a clean clone of 939eb1c (30 checks); the commits after those change documents and run records only. In run r13, one `make signoff VARIANT=eco THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` in a clean clone of f81e9a2 took the ECO revision from an empty `build/` through both ECO stages, the whole release sign-off (SIGNOFF PASS, 30 checks, every recorded figure matched) and every project check in 41 minutes. The figures below come from the base layout of 5376ba8 (RTL 21ec641, flow 4f1a379) and the ECO layout of 1d8a574, as r09 and r11 signed them off and r12 judged them again.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 851 ps, 25 ps uncertainty, 5% OCV | +42.1 ps worst (sign-off); +140.8 ps at TT, +194.9 ps at FF | +28.3 ps worst (sign-off), `u_dictionary.s3_candidate_q[7]` to engine 4's fetch register; +140.5 ps at TT, +195.0 ps at FF |
| Hold at FF and SS | 8 ps uncertainty | +8.7 ps worst at FF, +24.8 ps at SS | +5.3 ps worst at FF (a scan hop of the base), +24.9 ps at SS |
| Scan shift | 10 ns | +5,586.1 ps setup at SS, +8.7 ps hold at FF | +5,587.1 ps setup at SS, +5.3 ps hold at FF |
| ECO path groups, setup at SS (flow) | base keeps at least 60 ps; the ECO revision meets the clock | `bank_grant` +92.0 ps, `hit_decision` +132.7 ps | `bank_grant` +16.2 ps, `hit_decision` +134.7 ps |
| Instances added or moved by the ECOs | at most 1% of the base's | none | 726 (0.257%), 154 of them by the first ECO |
| Equivalence | proven | routed netlist proven by sign-off (equiv, 6 of 6) | each ECO stage proven equal to its RTL (exit 0); the final netlist proven by sign-off (equiv, 6 of 6) |
| Cells after synthesis | about 85,000 (first estimate) | 79,936 at `PREFETCH_DEPTH` 7, the top of its range; the plan's size table gives each unit | the base's netlist in the layout, with 115 and 367 cells added by the ECOs; sign-off counts 80,369 cells for a synthesis of the ECO RTL, against 79,911 for the base RTL |
| SRAM macros | 25 | 25 | 25, unmoved |
| Starting utilization | 56%, outline fixed at RTL freeze | 56% for the netlist that sized the outline (r04); the netlist of 21ec641 starts at 60% at the floorplan in that outline, 61.1% placed, 67% routed | the base's outline |
| Outline | 1.25 times as tall as wide; die area 67,160 to 67,162 um2 | 1.252; 67,161 um2 | the same, frozen |
| Pins, macros, scan chains | the plan's floorplan | floorplan check passes | ports, pins, pin order, outline and clock tree frozen (sign-off's frozen check); 34 new flops in chains 4 to 7, every chain shifting |
| SLVT share | at most 28% | 3.7% of 129,671 cells | 3.8% of 130,154 cells |
| Static IR drop | at most 3% per rail | 1.93% on VDD, 1.95% on VSS (estimate: SRAM power as the limits give it) | 1.94% on VDD, 1.95% on VSS (estimate, as for the base) |
| DRC and LVS | no class beyond a stock block's | DRC 3 of 3 items (140 of the 696 windows that the deck samples), LVS 7 of 7 (metal traced to the pins of cells and SRAMs) | DRC 3 of 3 items, LVS 7 of 7 |
| Replay rate, slowest engine | at least 1.0 word per cycle | 1.000 on the workload; five words a cycle late in 27 six-engine segments of the directed cases (listed misses) | 1.000 on the workload; eleven words a cycle late in the same case (listed misses) |
| Capture rate | at least 1.0 block per cycle | 1.000 (binning 1.000 bins per cycle) | 1.000 |
| Tile request to first word | at most 9 cycles | 9 | 9 |
| Same-bank rate | reported, no goal | 0.923 | 0.940 |
| Wait for a block word (ECO bench) | 3 idle edges for an engine with an empty buffer, 8 for any | n/a | held in every run with the wait check |
| Bench coverage | 90% of lines and branches | 99.42% of lines, 99.31% of branches | 99.43% of lines, 99.32% of branches, with the ECO cases in the twelve runs |
| Mutants | the limits' scores | 28 of 30 and 20 of 20 control mutants caught; survivors 16 and 17 proven invisible at the ports by `make mutant-proof` and `make mutant-proof-link` | 28 of 30 and 20 of 20 control mutants caught; the same two survivors, proven on the ECO RTL |
| Clock insertion at SS | | 320.3 ps mean at `clk` port registers with 15.3 ps off the mean, 308.4 ps at `fabric_clk` with 6.1 ps | the base's tree, with the new flops on its leaves |

The base column comes from r09 (5376ba8, layout of RTL 21ec641 and flow 4f1a379) and r07; the ECO column from r10 and r11 (ECO layout of 1d8a574, signed off at 8229ad5).

## Open items

- **Six engines at once.** Each engine has one block fetch outstanding, so six engines that start tokens of many blocks together get about 3.2 bank reads per cycle in all, and in the bench's six-engine case five block words come a cycle late in the base revision (listed in `tests/cases/known_misses.txt`). The second ECO's bank priority does not mend it: eleven words come a cycle late in the ECO revision (listed in `tests/eco/cases/known_misses.txt`). The interface states both.
- **Mutants 16 and 17 survive** in sign-off's mutation test of the base, which passes its score (28 of 30), and the same two (numbered 18 and 19 in the ECO revision's draw) in the ECO revision's. Both are proven unable to reach the ports, with scan off and from a core reset, on each revision's RTL: the state-store address bit 5 stuck at 0 by `make mutant-proof`, in CI, and bit 14 of a new link's word by `make mutant-proof-link`, a compositional proof that takes about 6 minutes and runs in `make signoff`, not in CI. See the bench guide, Proof of the state-store mutant and Proof of mutant 17.
- **Starting utilization.** 56% was met by the netlist that sized the outline; the frozen RTL starts at 60% in it, because the lock's die-area goal fixes the outline.
- **Thin hold margin in the ECO revision.** Its worst hold path at FF keeps +5.3 ps (base +12.0 ps on the same hop, +8.7 ps worst), a scan hop into `g_engine[0].u_out.reserve`. That flop's clock leaf took 17 of the second ECO's urgent-pointer flops, the leaf nearest them, and went from 10 to 27 sinks, so the capture clock arrives 5.7 ps later and the hold time rises 1.7 ps with the slower edge (r13). The target is met. Spreading new flops over the leaves near them by load would keep the margin in a later ECO.

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, runs the reference model's self-test, runs the testbench and its coverage on the RTL and the mutants through `signoff`, does the same for the ECO revision's RTL with its own cases, runs the four-state simulation, synthesizes and lays out the block at full size through detailed routing and the final report, checks the placed design with `signoff run --early`, holds it to the floorplan and scan targets, holds the routed layout to zero router violations and no negative slack that `signoff/pending` does not list, simulates a shift through every scan chain of the routed netlist and proves that netlist equal to the RTL. It also runs the proof of the state-store mutant on both revisions (`make mutant-proof`, which needs yosys, sby and yices). A clean run of 6cbcaa1 took 29 minutes at `THREADS=8` and used 4.2 GB of disk under `build/`, and one of 150533f, with nothing in its environment but `PATH`, took 14 minutes on an otherwise idle machine (run r13). `FLOW_HOME` defaults to `/opt/orfs/flow`. `.ci/run` stops at the start when less than 12 GB is free there, since a full disk would otherwise end the run half an hour in with a missing layout file.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make place` | synthesis, and the floorplan and placement |
| `make unit-cells` | cells and registers of each unit, set against the flat synthesis, in `build/base/synth/units.rpt` |
| `make cts grt route final` | the later stages, each redone only when the content of its inputs changes |
| `make signoff` | builds to GDS, runs the whole sign-off (about 32 GB with eight jobs; run one at a time) and then the project's own checks |
| `make eco` | the ECO revision on the routed base: both ECO stages with their change counts and timing reports, the final report and GDS in `build/eco` |
| `make signoff VARIANT=eco` | builds the base and the ECO revision, runs the whole sign-off of the ECO revision (`signoff/srr-eco.toml`) and its project checks, the equivalence of each ECO stage among them |
| `make bench VARIANT=eco`, `make mutants VARIANT=eco` | the ECO revision's bench with its cases, and its mutants |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of each mode, in `build/base/views` and `build/eco/views` |
| `make clock-report` | insertion delay and skew at the port registers, for each corner |
| `make function` | testbench, coverage and mutants |
| `make mutant-proof` | the proof that mutant 16 is equivalent at the ports, with a visible mutant as a control (about a minute) |
| `make mutant-proof-link` | the proof that mutant 17 cannot reach the ports, with visible changes as controls (about 6 minutes with four jobs) |
| `make model` | the Murphi protocol models, outside CI (needs the `rumur` package) |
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
