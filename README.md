# Tikopia-HDS

Tikopia-HDS is the four-channel haze and defect separator of a wafer-surface scanner's detection ASIC. It takes one set of four 16-bit samples, a spindle angle and a track strobe per cycle at 120 MHz, keeps a background profile of 512 bins per channel, flags samples that stand out from it, groups flagged runs of neighbouring tracks into objects and classifies each object through a response table. It sends 64-bit defect and haze records, and the host configures it over APB on its own clock. It is one flat block, `hds_top`, in IHP SG13G2, with ten SRAM macros, taken from RTL to GDS here. Release 1.1 added a programmable minimum residual per channel (`MINRES0` .. `MINRES3`), made as an engineering change order on the routed database of release 1.0. The trunk now holds the RTL of release 1.1 with the change folded in, and its next full-layer revision is release 1.2 (area and power recovery).

![Routed layout of hds_top](runs/layout.png)

The strip is 3,870 x 979 um. The profiles and the run store lie along the south edge, the object slices and the response table along the north edge, and the logic between them (picture made by `make readme-picture` from the layout of run `signoff-8`).

## Targets

Release 1.0 figures come from the sign-off run `signoff-8` of commit 2d89dc6, and release 1.1 figures from `signoff-9` of commit 8bbfe47, each `make signoff` in a clean checkout into an empty build folder; `signoff-9` built and signed off both levels, and gave release 1.0 the same figures as `signoff-8`. All are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated. The own checks ran in the same `make signoff`.

| target | limit | release 1.0 (`hds_top`) | release 1.1 (`hds_top_eco1`) | source |
|---|---|---|---|---|
| setup, clk_core and clk_apb, func | >= 0 | +1.007 ns | +0.808 ns | sign-off `slack` |
| setup, shift | >= 0 | +3.066 ns | +2.381 ns | sign-off `slack` |
| hold, both modes, slow and fast | >= 0 | +0.069 ns (fast), +0.241 ns (slow) | +0.067 ns (fast), +0.237 ns (slow) | sign-off `slack` |
| clk_core median insertion delay | <= 3.0 ns | 2.251 ns (sign-off's mean latency 2.283 ns) | 2.269 ns (sign-off 2.305 ns) | `make check-clock-tree`, `make eco1-check-clock-tree` |
| skew among unscheduled clk_core flops | <= 0.6 ns | 0.247 ns (sign-off 0.332 ns) | 0.241 ns (sign-off 0.329 ns) | the same |
| scheduled offsets | within 1.2 ns of the median, within 100 ps of plan | every group within 50 ps of plan (`runs/skew_schedule.tsv`) | every group within 50 ps of plan (`runs/skew_schedule_eco1.tsv`) | `make check-schedule`, `make eco1-check-schedule` |
| hold buffers | < 8% of standard-cell area | 1.81% (2,140 cells) | 1.75% | `make check-hold-buffers`, `make eco1-check-hold-buffers` |
| static IR drop per rail | < 3% | 0.069% (0.83 mV), fed over the TopMetal1 pins | 0.069% (0.83 mV) | sign-off `ir` |
| die area (goal) | <= 3,789,043 um2 | 3,789,042 um2 (3,870.24 x 979.02 um) | 3,789,042 um2, outline frozen | sign-off `goals` |
| sustained rate | >= 1.0 sets per cycle | 1.0000 | 1.0000 | bench `workload` |
| DRC, LVS | no marker | 0, pass (the kit's main rules; the extra rules gave 0 on the same layout in run `drc-extra-2`) | 0, pass (the kit's main rules; the extra rules gave 0 in run `drc-extra-3`) | sign-off `drc`, `lvs` |
| placed cells (estimate) | about 31,000 | 45,778 placed, 49,648 after finish, at GROUP_WINDOW 2 | 51,239 after finish | flow, `runs/group_window.rst` |
| ECO cells added, moved (goals) | at most 2,000, none | | 1,654 added, 63 removed, none moved | sign-off `frozen`, `goals` |

Power in the workload run is 61.8 mW for release 1.0 and 63.8 mW for release 1.1 (sign-off `power`, typical corner). The design is one flat level, so flat timing across a hierarchy has nothing to judge; sign-off times the whole flat layout in both modes at all three corners.

## Releases

Each release is rebuilt from a checkout of the last commit that builds it, with no lock folder beside the checkout, by `make signoff` into an empty build folder. At b43dc46 that command builds release 1.0 (level `hds_top`), then the ECO on its routed database and sign-off of release 1.1 (level `hds_top_eco1`). The trunk after b43dc46 holds only the folded design.

| release | sign-off ran on | runs | last commit that rebuilds it | command |
|---|---|---|---|---|
| 1.0 | 2d89dc6 | `signoff-8`, `release-2` | b43dc46 | `make signoff` |
| 1.1 | 8bbfe47 (`release-3` on bb04cc0, records only) | `signoff-9`, `release-3` | b43dc46 | `make signoff` |

## Release 1.0

Release 1.0's sign-off ran on commit 2d89dc6. The commits from there to ae018b2 add only the records of these runs and the figures taken from them:

| run | what | verdict |
|---|---|---|
| `signoff-8` | `make signoff` on a clean checkout of 2d89dc6 into an empty build folder, every own check included | SIGNOFF PASS, 30 checks passed, none pending; `record` held the figures to `runs/signoff.csv` |
| `release-2` | `signoff run --release` on the build of `signoff-8` | SIGNOFF PASS by the release bars, 30 checks passed |
| `signoff-7` | `make signoff SIGNOFF_FLAGS=--record` on 6691587 (same RTL, constraints and flow), which wrote `runs/signoff.csv` | SIGNOFF PASS |
| `drc-extra-2` | the kit's extra DRC rules on the GDS of `signoff-7`, whose routed DEF and netlist are byte for byte those of `signoff-8` | PASS, 862 rules, no marker |
| `ci-2d89dc6` | `.ci/run` on a clean clone of 2d89dc6 with an empty HOME | passed in 20 minutes |

Signed off: the RTL, the layout to GDS and the hand-off views (`make views`), with every check of the sign-off command and every own check listed under Use. The delivered netlist is proven equal to the placed one, and the placed one to the RTL. The integration notes (`doc/integration.rst`) give the views, pins, supply straps, clock latency, scan and memory test and what the chip adds.

## Release 1.1

Release 1.1 adds `MINRES0` .. `MINRES3` at 0x030 .. 0x03C (interface document, register map; specification, Release 1.1: minimum residual). A sample then flags only when its residual also exceeds its channel's minimum, so a quiet bin whose deviation has decayed to 0 no longer turns every positive residual into a defect record. With every `MINRESn` at 0 the block behaves as release 1.0. Each field follows K through the configuration word and is copied in its channel, so one strobe set switches both.

It was made as an all-layer functional ECO on the routed database of release 1.0, whose RTL, bench, constraints and flow were unchanged. The RTL and bench changes were the patches `eco/eco1/rtl.patch` and `eco/eco1/bench.patch` (at b43dc46), which make applied to a copy in the build folder; both are now folded into `rtl/`, `tb/` and `model/`. The patched copy is synthesized with the released script. The 21 registers whose cones changed and the 324 new registers take their fresh cones into the routed database, and the edited netlist is proved equal to the fresh synthesis before placement. Then the new cells are placed with every start cell locked, hung on the clock tree, stitched into the scan chains, repaired in both modes and routed incrementally. Record: `runs/eco1.rst`.

| run | what | verdict |
|---|---|---|
| `signoff-9` | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 8bbfe47 into an empty build folder: release 1.0, the ECO on its database, every own check of both, and sign-off of both levels (65 minutes) | `hds_top` SIGNOFF PASS, 28 checks passed; `hds_top_eco1` SIGNOFF PASS, 30 checks passed (frozen, goals and the six faults included); both figures recorded in `runs/signoff.csv` |
| `release-3` | `signoff run signoff/hds_top_eco1.toml --release` on the build of `signoff-9`, the checkout moved beside the lock folder and brought to bb04cc0 (records only) | SIGNOFF PASS by the release bars, 32 checks passed, `lock` and `record` included, nothing open |
| `ci-bb04cc0` | `.ci/run` on a clean clone of bb04cc0 with an empty HOME | passed in 30 minutes, beside `release-3` on the same machine |

The commits from 8bbfe47 to b43dc46 add only the records of these runs, the figures taken from them, and the report target `eco1-clock-latency`, which builds nothing.

Signed off for release 1.1: the layout of `hds_top_eco1` to GDS and its hand-off views (`make eco1-views` at b43dc46, in `build/hds_top_eco1/views`). Its frozen table holds the pins, their order, the outline and the placement of release 1.0, and lets only the 63 cells of the old cones go. The bench has twelve runs, the new `minres` among them, and six faulty copies of the patched RTL each fail it (sign-off `faults`).

## Status

Closed: both levels pass sign-off with nothing pending, release 1.0 in `signoff-8`, `release-2` and again in `signoff-9`, and release 1.1 in `signoff-9`. Both modes are timed and repaired by the flow from the clock tree on, and the reset nets are rebuilt as trees, which took shift setup from +0.436 to +3.066 ns. The clock trunk lies on Metal4 and Metal5 at double spacing. Every timing exception is accounted for in the specification, and the reset pins' exceptions are backed by testbench assertions (`runs/modes_and_trunk.rst`, `runs/exceptions.rst`). The RTL is frozen (see the specification, RTL freeze and outline), and the outline is fixed at 3,851 x 964 um of core. The bench has eleven runs, covers every line and 99.4% of the branches, and catches 29 of 30 mutants and 19 of 20 in control logic. Both survivors are proved to change no output (`runs/mutant_survivors.rst`). On release 1.1 the bench's twelve runs keep every line and 99.4% of the branches, and the same two mutants survive; the two proofs are of files that the ECO does not change.

Open:

- The placed cell count is well above the plan's estimate of 31,000 at every window size (see `runs/group_window.rst` and the specification); the window is set to 2, the nearest value.
- Sign-off leaves the kit's extra DRC rules out at this size (`[decks] extra_rules = false`, as at a release). They were run once, outside `make signoff`, on the final layout, and found no marker over 862 rules in 1.9 hours (run `drc-extra-2`, `runs/extra_drc.rst`). On the layout of release 1.1 (the GDS of `signoff-9`) they again found no marker over 862 rules, in 1.6 hours (run `drc-extra-3`).
- The block carries filler cells but no metal fill, and sign-off's density rules were not run (`[decks] density` is off); metal fill and the density check are left to the chip.
- IR drop is measured with every TopMetal1 pin of the block as an ideal source; the chip's TopMetal2 feed sets the real figure.
- In release 1.0 a clean bin's mean absolute deviation can decay to 0, after which any positive residual flags. Release 1.1 closes this with `MINRESn`, which the host must program above the residual noise; at its reset value of 0 release 1.1 behaves as 1.0.
- The SRAM macros are outside the scan chains, with their BIST pins tied off, so production test does not reach their arrays or the logic that only feeds or reads them. No test patterns were generated and no fault coverage was measured.
- Sign-off's RTL check rests 48 of 30,043 compare points (the channel flags) on 20,000 random cycles, not on a proof, and 48 of 31,015 in release 1.1. The delivered netlist is proven gate for gate against the placed one (`make equivalence-final`), and the placed one against the RTL (`make equivalence`).
- The proof of survivor 29 starts the mutant in the state that corresponds to the original's, since power-up contents are unknown. It shows that both have the same possible outputs, and does not prove that the record macro is never read before an object's first write.
- No check here measures crosstalk or electromigration on the clock trunk, and sign-off's routing check holds the trunk's nets to the layer spacing, not to their double spacing.
- The grouper takes 1.5 cycles for a run without merges and m + 2 cycles for one with m merges. Runs end at most every second cycle except at cuts, which leaves 25% margin, and the 16-entry run FIFO absorbs the cuts.
- A track boundary lost to a full run FIFO joins two tracks, and grouping in the next track then degrades, as the specification states.
- The profile write-backs in flight are forwarded by address alone, without valid bits. This is correct because the clear sweep after every reset fills all three write registers.
- The tree holds the registers back with a delay cell so that the macros can be clocked early, which adds some variation pessimism to paths that do not share it.
- The four-state reset check runs on the RTL, where an unknown condition takes the else branch, and on the placed (CI) and routed (`make signoff`) netlists, where the kit's cell models carry unknowns gate by gate. Both cover one reset sequence with one set of traffic.
- Release 1.1's scan chains are unbalanced: the new flip-flops joined the nearest chain of their clock, so chain 0 holds 1,345 flip-flops against 1,245 to 1,285 in the other core chains, and a shift takes about 8% longer. The clk_apb chain grew from 259 to 387.
- The ECO's change finder compares cones of other structure by value, exhaustively only up to 20 leaves and over random words above that. Its result is not trusted alone: the whole edited netlist is proved equal to the fresh synthesis (`make eco1-equivalence`), and sign-off proves the final netlist again.
- The bench's run `minres` cannot show the capture hazard that the transfer word prevents, since RTL simulation has no delays. It shows that every track runs one of the legal configuration words.
- The released global-route stage counts the router's congestion report lines that contain "overflow", but a report of a route with overflow names it "congestion", so that stop could not fire (seen on a broken input of the ECO's route stage, whose own stop counts the report's markers). Release 1.0 routed without overflow by the router's log and the congestion map (`runs/congestion.rst`); the released flow is frozen and keeps the fault.
- The bench's `config` run draws noise that can, with other seeds, make a small object on a response table entry that the run does not load, which the bench reports as a failure. The committed seed does not.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants; the flow through placement; equivalence of the placed netlist with the RTL; sign-off's early checks; the floorplan and scan check; the reset check on the RTL and the placed netlist, the scan shift and the reset synchronizer testbench; the bench's runs in the four-state simulator; the grouper boundary and object number proofs; each with its self-test |
| `make signoff` | the whole flow to GDS and the views, the own checks on the routed netlist (clock tree, hold buffers, schedule, reset check, scan shift, reset synchronizers, equivalence of the finished netlist with the placed one, the written constraints, the pin table, clock latency, timing exceptions, each with its self-test), then the sign-off command; `SIGNOFF_FLAGS=--record` writes the recorded figures anew |
| `make views` | GDS, LEF, Liberty for three corners, netlist, SPEF and SDC in `build/hds_top/views`; stops unless both written SDCs pass their check |
| `make pin-table` | writes `doc/pins.rst` from the abstract |
| `tests/run_bench.sh [run ...]` | the bench runs in Verilator, as sign-off runs them |

`.ci/run` installs what CI needs and calls `make ci`. On a clean clone of commit bb04cc0, with an empty HOME, it passed in 30 minutes (run `ci-bb04cc0`), beside a sign-off run on the same machine, against the aim of 20; the object number proof takes about 11 of them. On 2d89dc6, before the ECO and alone on the machine, it took 20. The ECO's part was not timed alone. `build/` is a link to a folder outside the checkout, and make rebuilds every result from the committed files. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff` (configured in `signoff/hds_top.toml`, with the locked limits in `signoff/hds_top.limits.toml`) and the four design tools listed in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and SymbiYosys.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `hds_pkg.sv` with `GROUP_WINDOW` |
| `tb/`, `model/`, `tests/` | the testbench, the reference model, the macro models, and the project's own checks, proofs and their inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per stage, the skew schedule plan `skew_schedule.tsv`, settings by stage |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything that names the design tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, pin table |
| `runs/` | the table of runs and a record of each run that decided something |
