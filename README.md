# Malaga-SRR

Malaga-SRR is the state capture and replay unit of a tile-based mobile GPU. During binning it takes the command processor's AXI4-Stream, merges state writes into 32 state blocks of 256 bits, stores one copy of every distinct block version, and records for each of 256 bins the chain of draws that cover it. During replay six engines walk those chains for the tiles that the shader cores request, and send each core only the blocks that changed since the last draw it saw. The L2 read-return bus crosses the block from south to north in two register stages on the fabric clock.

It is one flat ASAP7 block at 851 ps (1.175 GHz) at the SS corner, with 79,936 cells after synthesis (first estimated at about 85,000) and 25 SRAM macros.

![Routed layout](doc/layout.png)

The picture comes from `make picture` on the finished layout of run r07 (macros in green, standard cells in grey, with wires, supplies and filler cells left out). The pass-through bands lie along the south and north edges.

## Status

This revision is **not signed off yet**, although every check has passed on its layout. The base revision's layout of run r07 (RTL of 21ec641, flow of 4f1a379) went through the whole sign-off in both modes with `signoff run signoff/srr.toml --record`, and every check and every goal passed (the die area included). The run still ended in SIGNOFF FAIL, on the capture goal's pending row alone, which the new bin writer had made stale and which was then removed, so `signoff/pending` is empty. `make signoff` then ran as one command from a clean checkout of 73075be (run r08): it rebuilt the same layout figure for figure, and its project checks and 23 sign-off checks passed, but the four checks of the slow-corner timing audit stopped on their 60-minute time-out under load, after passing in r07 in 63 minutes. The time-outs are doubled since 297e84c, and a whole sign-off that ends in SIGNOFF PASS is still to be run. The ECO revision is not built on this base yet.

RTL freeze holds again from commit 21ec641, which ends the RTL change of the bin writer of one bin per cycle and the walk's earlier reads. The outline stays as the first RTL freeze (801f8e2) fixed it: die 232.038 x 289.440 um (67,161 um2), core 227.718 x 285.120 um (64,927 um2). A later RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 851 ps, 25 ps uncertainty, 5% OCV | +42.1 ps worst (sign-off); +140.8 ps at TT, +194.9 ps at FF | r07, 21ec641 |
| Hold at FF and SS | 8 ps uncertainty | +8.7 ps worst at FF, +24.8 ps at SS | r07, 21ec641 |
| Scan shift | 10 ns | +5,586.1 ps setup at SS, +8.7 ps hold at FF | r07, 21ec641 |
| Placed slack at SS | no worse than -43 ps (clk) and -48 ps (fabric) | +113.5 ps worst after the placement repair | r07, 21ec641 |
| ECO path groups, setup at SS (flow) | at least 60 ps | `bank_grant` +92.0 ps, `hit_decision` +132.7 ps | r07, 21ec641 |
| Cells after synthesis | about 85,000 (first estimate) | 79,936 at `PREFETCH_DEPTH` 7, the top of its range; the plan's size table gives each unit | r07, 21ec641 |
| SRAM macros | 25 | 25 | r07, 21ec641 |
| Starting utilization | 56%, outline fixed at RTL freeze | 56% for the netlist that sized the outline (r04); the netlist of 21ec641 starts at 60% at the floorplan in that outline, 61.1% placed, 67% routed | r07, 21ec641 |
| Outline | 1.25 times as tall as wide; die area 67,160 to 67,162 um2 | 1.252; 67,161 um2 | r07, 21ec641 |
| Pins, macros, scan chains | the plan's floorplan | floorplan check passes, every chain within 60 um of its pins beyond its westmost flop | r07, 21ec641 |
| SLVT share | at most 28% | 3.7% of 129,671 cells | r07, 21ec641 |
| Static IR drop | at most 3% per rail | 1.93% on VDD, 1.95% on VSS (estimate: SRAM power as the limits give it) | r07, 21ec641 |
| DRC and LVS | no class beyond a stock block's | DRC passes (3 of 3 items, on 140 of the 696 windows that the deck samples), LVS passes (7 of 7, metal traced to the pins of cells and SRAMs) | r07, 21ec641 |
| Replay rate, slowest engine | at least 1.0 word per cycle | 1.000 on the workload; five words a cycle late in 27 six-engine segments of the directed cases (listed misses, see Open items) | r07, 21ec641 |
| Capture rate | at least 1.0 block per cycle | 1.000 (binning 1.000 bins per cycle) | r07, 21ec641 |
| Tile request to first word | at most 9 cycles | 9 | r07, 21ec641 |
| Same-bank rate | reported, no goal | 0.923 | r07, 21ec641 |
| Bench coverage | 90% of lines and branches | 99.42% of lines, 99.31% of branches | r07, 21ec641 |
| Mutants | the limits' scores | 28 of 30 and 20 of 20 control mutants caught; survivors 16 and 17 proven invisible at the ports by `make mutant-proof` and `make mutant-proof-link` | r07, 21ec641 |
| Equivalence of the routed netlist | proven | proven by sign-off (equiv, 6 of 6 items) | r07, 21ec641 |
| Clock insertion at SS | | 322 ps mean at `clk` port registers with 14 ps skew, 316 ps at `fabric_clk` with 6 ps | r07, 21ec641 |

## Open items

- **SIGNOFF PASS.** No single run has ended in SIGNOFF PASS. r07 failed only on the stale pending row and r08 (the clean-checkout `make signoff`) only on the time-out of the timing audit, which r07 had passed on the same layout. The next whole run, with the doubled time-outs, is the one to record.
- **Six engines at once.** Each engine has one block fetch outstanding, so six engines that start tokens of many blocks together get about 3.2 bank reads per cycle in all, and in the bench's six-engine case five block words come a cycle late (listed in `tests/cases/known_misses.txt`). The interface states it as a miss of the base revision; the second ECO's bank priority is aimed at it.
- **Mutants 16 and 17 survive** in sign-off's mutation test, which passes its score (28 of 30). Both are proven unable to reach the ports, with scan off and from a core reset: mutant 16 (state-store address bit 5 stuck at 0) by `make mutant-proof`, in CI, and mutant 17 (bit 14 of a new link's word, the next field of a chain end) by `make mutant-proof-link`, a compositional proof of the bin writer and the walk that takes about 6 minutes and runs in `make signoff`, not in CI. See the bench guide, Proof of the state-store mutant and Proof of mutant 17.
- **ECO revision.** Neither ECO is applied to the routed base yet, and `signoff/srr-eco.toml` is not written. The first ECO's rule is in the plan and the reference model, and its bench runs are listed in the bench guide.

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, runs the reference model's self-test, runs the testbench and its coverage on the RTL and the mutants through `signoff`, runs the four-state simulation, synthesizes and lays out the block at full size through detailed routing and the final report, checks the placed design with `signoff run --early`, holds it to the floorplan and scan targets, holds the routed layout to zero router violations and no negative slack that `signoff/pending` does not list, simulates a shift through every scan chain of the routed netlist and proves that netlist equal to the RTL. It also runs the proof of mutant 16 (`make mutant-proof`, which needs yosys, sby and yices). A clean run of 23a9b13 took 28 minutes at `THREADS=8`.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make place` | synthesis, and the floorplan and placement |
| `make unit-cells` | cells and registers of each unit, set against the flat synthesis, in `build/base/synth/units.rpt` |
| `make cts grt route final` | the later stages, each redone only when the content of its inputs changes |
| `make signoff` | builds to GDS, runs the whole sign-off (about 36 GB with four jobs) and then the project's own checks |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC in `build/base/views` |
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
