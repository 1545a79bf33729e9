# Malaga-SRR

Malaga-SRR is the state capture and replay unit of a tile-based mobile GPU. During binning it takes the command processor's AXI4-Stream, merges state writes into 32 state blocks of 256 bits, stores one copy of every distinct block version, and records for each of 256 bins the chain of draws that cover it. During replay six engines walk those chains for the tiles that the shader cores request, and send each core only the blocks that changed since the last draw it saw. The L2 read-return bus crosses the block from south to north in two register stages on the fabric clock.

It is one flat ASAP7 block at 851 ps (1.175 GHz) at the SS corner, with 25 SRAM macros.

![Routed layout](doc/layout.png)

The picture comes from `make picture` on the finished layout of run r05 (macros in green, standard cells in grey, with wires, supplies and filler cells left out). The pass-through bands lie along the south and north edges.

## Status

This revision is **not signed off**. Its layout has been taken from synthesis to GDS and through the whole sign-off in both modes (run r05, layout of c7f6c22), and the items that sign-off or the project's own checks still fail are listed in `signoff/pending` and below. The figures come from the runs named in the table; runs/ holds their records. The scan chains have been stitched anew since (run r06), and that layout has passed the flow's own checks, the scan shift simulation and the equivalence check, but not sign-off.

RTL freeze holds from commit 801f8e2 on, with the RTL as it stands since 13409ac. The die is 232.038 x 289.440 um (67,161 um2) and the core 227.718 x 285.120 um (64,927 um2), and both stay fixed. A later RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 851 ps, 25 ps uncertainty, 5% OCV | +13.9 ps worst (sign-off); +96.2 ps at TT, +138.2 ps at FF | r05, c7f6c22 |
| Hold at FF and SS | 8 ps uncertainty | +9.7 ps worst at FF, +22.2 ps at SS | r05, c7f6c22 |
| Fabric clock, setup at SS | 952 ps | +104.8 ps | r05, c7f6c22 |
| Scan shift | 10 ns | +5,555.6 ps setup at SS, +9.7 ps hold at FF | r05, c7f6c22 |
| Placed slack at SS, both clocks | no worse than -43 ps (clk) and -48 ps (fabric) | +63.7 ps and +206.1 ps | r04, 9fa3155 |
| ECO path groups, setup at SS | at least 60 ps | `bank_grant` +110.7 ps, `hit_decision` +133.8 ps | r05, c7f6c22 |
| Cells after synthesis | about 85,000 | 70,825 at `PREFETCH_DEPTH` 7, the top of its range | r04, 13409ac |
| SRAM macros | 25 | 25 | r05, c7f6c22 |
| Starting utilization | 56% | 55.9% at the floorplan, 57.2% placed, 63% routed | r05, c7f6c22 |
| Outline | 1.25 times as tall as wide | 1.252 | r05, c7f6c22 |
| Pins, macros, scan chains | the plan's floorplan | floorplan check passes, every scan chain ending at most 7 um beyond the way in to its westmost flop | r06, f005871 |
| SLVT share | at most 28% | 3.6% of 119,288 cells | r05, c7f6c22 |
| Static IR drop | at most 3% per rail | 1.93% on VDD, 1.95% on VSS (estimate: SRAM power as the limits give it) | r05, c7f6c22 |
| DRC and LVS | no class beyond a stock block's | DRC passes (3 of 3 items, on 140 of the 696 windows that the deck samples), LVS passes (7 of 7, metal traced to the pins of cells and SRAMs) | r05, c7f6c22 |
| Replay rate, slowest engine | at least 1.0 word per cycle | 1.000 | CI bench, 12ce73a |
| Capture rate | at least 1.0 block per cycle | **0.467** (open) | CI bench, 12ce73a |
| Tile request to first word | at most 9 cycles | 9 | CI bench, 12ce73a |
| Same-bank rate | reported, no goal | 0.923 | CI bench, 12ce73a |
| Bench coverage | 90% of lines and branches | 99.41% of lines, 99.31% of branches | CI bench, 12ce73a |
| Mutants | the limits' scores | 29 of 30 and 20 of 20 control mutants caught (survivor 16) | CI, 12ce73a |
| Equivalence of the routed netlist | proven | proven by sign-off (equiv, 6 of 6 items), and by the equivalence checker in CI (exit 0) | r05, c7f6c22; CI, 12ce73a |
| Clock insertion at SS | | 339 ps mean at `clk` registers, 39 ps skew at `clk` port registers, 11 ps at `fabric_clk` | r05, c7f6c22 |

## Open items

Each item below is open. Those that sign-off or the project's own checks fail stand in `signoff/pending` with their figures.

- **Sign-off.** The whole sign-off of 12ce73a (run r05) ended in SIGNOFF OPEN: 26 checks passed, and goals is open on the capture rate alone. The first run on c7f6c22 had also failed structure, on the 96 reserved status bits that are now allowed, and record, which the second run wrote to `runs/signoff.csv`.
- **Capture rate** (0.467 against 1.0 block per cycle). Compaction itself runs one block per cycle once the previous draw has been handed to binning, but the bin writer takes two cycles per covered bin (one heads-and-tails table port for a read and a write), and the workload's 12-bin draws every 17 words keep it busy 26 cycles a draw, so the next draw's compaction waits. One attempt has been made (8d9adcd, which removed the stall beyond the dirty blocks). A deeper draw queue only moves the wait a few draws later, and a bin writer of one bin per cycle needs the tails in registers or a second table port; neither is built.
- **Mutant 16 survives** in sign-off's mutation test. Stuck at 0, bit 5 of the state-store address merges each block's current and pending slots. Sign-off's own proof of it did not decide, and `make mutant-proof` proves it equivalent at the ports (scan off, from a core reset), so no bench run can kill it. Only its raw `lookup_data` outside lookups differs, which the dictionary never takes. See the bench guide, Proof of the state-store mutant.
- **Replay rate after lone tile ends.** With one engine alone, a draw tile that follows three or more lone tile ends sends its first block word one cycle late. The workload keeps lone ends after each engine's last draw tile, so the rate check does not see it. In trial cases six engines replaying at once also lost a few cycles, which was put down to bank and heads-table contention and not analysed further.
- **ECO revision.** Neither ECO is built, and `signoff/srr-eco.toml` is not written. The first ECO's rule is in the plan and the reference model, and its bench runs are listed in the bench guide.
- **`make signoff`** has not been run as one command from a clean checkout. Its parts were: the flow of a clean clone to GDS (CI), the whole sign-off on that layout, `make views` and `make clock-report` (run r05).

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, runs the reference model's self-test, runs the testbench and its coverage on the RTL and the mutants through `signoff`, runs the four-state simulation, synthesizes and lays out the block at full size through detailed routing and the final report, checks the placed design with `signoff run --early`, holds it to the floorplan and scan targets, holds the routed layout to zero router violations and no negative slack that `signoff/pending` does not list, simulates a shift through every scan chain of the routed netlist and proves that netlist equal to the RTL. A clean run of 12ce73a took 27 minutes at `THREADS=8`.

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
