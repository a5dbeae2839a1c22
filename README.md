# Tikopia-HDS

Tikopia-HDS is the four-channel haze and defect separator of a wafer-surface scanner's detection ASIC. It takes one set of four 16-bit samples, a spindle angle and a track strobe per cycle at 120 MHz, keeps a background profile of 512 bins per channel, flags samples that stand out from it, groups flagged runs of neighbouring tracks into objects and classifies each object through a response table. It sends 64-bit defect and haze records, and the host configures it over APB on its own clock. It is one flat block, `hds_top`, in IHP SG13G2, with ten SRAM macros, taken from RTL to GDS here. The trunk holds release 1.2, a full-layer revision of release 1.1 with the same function, registers, pins, outline and macro places, which takes back area and power and carries spare cells, and release 1.3, which adds discard marking to it by a change in the metal layers alone, made from those spare cells on the routed database of 1.2.

![Routed layout of hds_top, release 1.2](runs/layout.png)

The strip is 3,870 x 979 um. The profiles and the run store lie along the south edge, the object slices and the response table along the north edge, and the logic between them (picture made by `make readme-picture` from the layout of run `signoff-11`). The clock gates and the 40 spare clusters are marked in the record of release 1.2 (`runs/recovery.rst`).

![Release 1.3: the spare cells that discard marking uses and its changed wires](runs/eco2.png)

Release 1.3 (`make eco2-picture`, layout of run `signoff-12`): the macros in grey, the 12 spare cells in use in yellow with the new flip-flop in red, the wires of the new nets in white and those of the released nets that changed in cyan (`runs/eco2.rst`).

## Targets

Release 1.2 figures come from the sign-off run `signoff-11` of commit c6826c6, and release 1.3 figures from `signoff-12` of commit 5004ae3, each `make signoff SIGNOFF_FLAGS=--record` in a clean checkout into an empty build folder, with the own checks in the same run. `signoff-12` also rebuilt and signed off release 1.2 with the figures of `signoff-11`. All are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated. Release 1.1's figures (`signoff-9`) are in `runs/recovery.rst`.

| target | limit | release 1.2 (`signoff-11`) | release 1.3 (`signoff-12`, level `hds_top_eco2`) | source |
|---|---|---|---|---|
| setup, clk_core and clk_apb, func | >= 0; +0.4 ns kept since release 1.2 (goal of 1.2) | +1.193 ns | +1.193 ns | sign-off `slack` |
| setup, shift | >= 0 | +1.917 ns (an earlier record gave +2.181 ns, which the report of `signoff-11` does not hold) | +1.917 ns | sign-off `slack` |
| hold, both modes, slow and fast | >= 0 | +0.023 ns (fast), +0.199 ns (slow) | +0.023 ns (fast), +0.199 ns (slow) | sign-off `slack` |
| clk_core median insertion delay | <= 3.0 ns | 2.355 ns | 2.355 ns | `make check-clock-tree`, `make eco2-check-clock-tree` |
| skew among unscheduled clk_core flops | <= 0.6 ns | 0.227 ns | 0.227 ns | the same |
| scheduled offsets | within 1.2 ns of the median, within 100 ps of plan | every group within 32 ps of plan (`runs/skew_schedule.tsv`) | every group within 32 ps of plan (`runs/skew_schedule_eco2.tsv`) | `make check-schedule`, `make eco2-check-schedule` |
| hold buffers | < 8% of standard-cell area | 0.54% | 0.54% | `make check-hold-buffers`, `make eco2-check-hold-buffers` |
| static IR drop per rail | < 3% | 0.056% (0.67 mV) | 0.056% (0.67 mV) | sign-off `ir` |
| die area | <= 3,789,043 um2 | 3,789,042 um2 | 3,789,042 um2, unchanged | sign-off `goals` |
| sustained rate | >= 1.0 sets per cycle | 1.0000 | 1.0000 | bench `workload` |
| DRC, LVS | no marker | 0, pass (extra rules: 0 in `drc-extra-4`) | 0, pass (extra rules: 0 in `drc-extra-5`) | sign-off `drc`, `lvs` |
| workload power | release 1.2's goal <= 60.6 mW | 51.7 mW | 51.7 mW (51.663) | sign-off `power`, typical corner |
| cells added, removed, moved, resized | 0 (goals of 1.3) | | 0 added, 0 removed, 0 moved, 0 resized; 31 nets rerouted | sign-off `frozen`, `goals` |
| masks | base layers unchanged, aiming at Metal1 to Metal4 (1.3) | | base layers and TopVia1 to TopMetal2 unchanged; Metal1 to Metal5 and Via1 to Via4 changed (Open, below) | sign-off `frozen`, `runs/eco2.rst` |
| pins, pin order, outline, macro places | those of release 1.1 | unchanged | unchanged | `make pin-table-unchanged`, `make check-floorplan` and their `eco2-` forms |
| placed cells (estimate) | about 31,000 | 43,603 placed at GROUP_WINDOW 2 | the same cells | flow, `runs/group_window.rst` |

The design is one flat level, so flat timing across a hierarchy has nothing to judge; sign-off times the whole flat layout in both modes at all three corners.

## Releases

Each release is rebuilt from a checkout of the last commit that builds it, by `make signoff` into an empty build folder. At b43dc46 that command builds release 1.0 (level `hds_top`), then the ECO on its routed database and sign-off of release 1.1 (level `hds_top_eco1`), with no lock folder beside the checkout (run `signoff-10`). From b43dc46 to 2e2d46d the trunk held release 1.2 and, from 21cab17 on, the ECO of release 1.3 on its routed database; at 2e2d46d `make signoff` builds and signs off 1.2, then the ECO and 1.3 (level `hds_top_eco2`). Commits b576650 to 2e2d46d, after the release commit 5004ae3 of 1.3, change documents and records alone. After 2e2d46d the trunk folds release 1.3 into `rtl/`, `tb/` and `model/` and builds one level, `hds_top_150`, release 1.4.

| release | sign-off ran on | runs | last commit that rebuilds it | command |
|---|---|---|---|---|
| 1.0 | 2d89dc6 | `signoff-8`, `release-2` | b43dc46 | `make signoff` |
| 1.1 | 8bbfe47 (`release-3` on bb04cc0, records only) | `signoff-9`, `release-3` | b43dc46 | `make signoff` |
| 1.2 | c6826c6 | `signoff-11`, `release-4`; rebuilt in `signoff-12` | 2e2d46d | `make signoff` (level `hds_top`) |
| 1.3 | 5004ae3 | `signoff-12`, `release-5`, `drc-extra-5` | 2e2d46d | `make signoff` (level `hds_top_eco2`, after 1.2) |

Release 1.3 adds discard marking: table word bit 27 is `DISCARD`, an object classified by such a word gives no defect record, and `STATUS` bit 11 is the sticky flag `DISCARDED` (interface document; specification, Release 1.3: discard marking). It is a change in the metal layers alone on the routed database of release 1.2, made from its spare cells, with no cell added, removed, moved or resized (`runs/eco2.rst`). The RTL, bench and model of release 1.2 stay as released, and the ECO's changes are patches in `eco/eco2/` that make applies to a copy in the build folder.

Release 1.0 is the block as first signed off (`runs/release_1_0.rst`). Release 1.1 added `MINRES0` .. `MINRES3` at 0x030 .. 0x03C (interface document, register map; specification, Release 1.1: minimum residual) as an all-layer functional ECO on the routed database of release 1.0 (`runs/eco1.rst`). Its patches are now folded into `rtl/`, `tb/` and `model/`.

## Release 1.3

The ECO runs as make stages on the routed database of release 1.2, and `make signoff` runs them after signing off 1.2:

- `eco2-src`, `eco2-synth`: the released sources with the patches of `eco/eco2/`, and their synthesis with the released script, the reference for equivalence. `eco2-cones` finds exactly the three registers of the plan whose cones change (`u_class.c6_valid`, `u_cdc.hold[11]`, and the new `u_cdc.discarded`).
- `eco2-edit`: finds the spare cells, the free-running clk_core leaf with room, the chain pair, the reset and scan enable nets and the status bit's nets by query, connects 12 spare cells of 4 clusters, and times the new paths and the leaf's sinks at both corners in both modes before routing. A scan hop short of hold would take a reserved inverter pair; none was.
- `eco2-equivalence`: the edited netlist against the patched synthesis, every point proved, before any routing, with a self-test.
- `eco2-route`, `eco2-gds`, `eco2-views`: the proved edits replayed in an incremental route of the changed nets alone, then the database, GDS, LEF, Liberty at three corners, netlist, SPEF, both SDCs through the released view check, and the scan chain listing, in `build/hds_top_eco2`.
- `eco2-checks`: the own checks of release 1.2 on the ECO's database, each with its self-test. `eco2-compat` runs the locked bench of 1.2 on the patched RTL and on the ECO's routed netlist.

| run | what | verdict |
|---|---|---|
| `signoff-12` | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 5004ae3 into an empty build folder, every own check of both levels included | SIGNOFF PASS at both levels, none pending: `hds_top` 30 checks passed, `hds_top_eco2` 31 passed, `frozen` and the goals of no cell added, removed, moved or resized included; every own check of both levels passed; figures recorded in `runs/signoff.csv` (96 minutes, beside the start of `drc-extra-5`) |
| `release-5` | `signoff run signoff/hds_top_eco2.toml --release --out build/signoff-release` on the build of `signoff-12`, the checkout at b576650 with the recorded figures | SIGNOFF PASS by the release bars, 32 checks passed, `lock` and `record` included, nothing open (21 minutes) |
| `drc-extra-5` | the kit's extra DRC rules on the GDS of release 1.3 in the build of `signoff-12`, outside `make signoff` | PASS, 862 rules, no marker (1.6 hours), on the GDS that `signoff-12` signed off |
| `ci-7d8d925` | `.ci/run` on a clean clone of 7d8d925 with an empty HOME, the ECO's function included, alone on the machine but for one DRC run on one core | passed in 13.8 minutes (825 s), with the parts of `make ci` run three at a time |
| `ci-4d570dd` | the same on a clean clone of 4d570dd, the records of release 1.3, alone on the machine | passed in 10.3 minutes (618 s) |

The record of the release, with the report lines, the frozen figures, the masks, the spare cells used, both releases' targets, the picture and what failed or went unchecked, is `runs/eco2.rst`. The commits after 5004ae3 hold records and documents alone.

## Release 1.2

Release 1.2 keeps the function, the register map, the pins and their order, the outline, the macro places, the modes, the clocks and the limits of release 1.1 (specification, Release 1.2: area and power recovery). A census of release 1.1 (`runs/census_1_1`) found where its area and power went, and each change is made at that cause:

- Constants: every constant pin takes a tie cell directly, with at most eight pins within 50 um a tie cell, and no buffer or inverter is left on a constant net (`make check-constants`).
- Clock gating: every register group of three or more flip-flops that loads in under a tenth of the workload's cycles and is not in the skew schedule is clocked through `hds_clock_gate` and lost its load multiplexer (`doc/clock_gating.rst`, generated from both censuses). The object number of the slice commands, which is also run store write data, lost its reset.
- Sizing: a pass at the clock-tree stage gives the slack to spare to area and power, keeping +0.4 ns of func setup after routing. In `signoff-11` it found nothing to take (Open, below).
- Spare cells: 40 clusters of 13 cells and 4 tie cells, in two rows along the logic band, every flip-flop within 200 um of one (`doc/spares.rst`, `make check-spares`).
- Scan chains: the seven clk_core chains hold 1,273 or 1,274 flip-flops, and the clk_apb chain 387.
- Flow: the global-route stage stops on the router's congestion markers, which its self-test shows on a blocked layout.

| run | what | verdict |
|---|---|---|
| `signoff-11` | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of c6826c6 into an empty build folder, every own check included (57 minutes, beside `drc-extra-4`) | SIGNOFF PASS, 30 checks passed, none pending, goals and the six faults included; figures recorded in `runs/signoff.csv`. Every own check before and after sign-off passed except the last, the gating table's self-test, which found no written reason for one bit each of two scheduled registers (`u_ch1.filt_est`, `u_ch2.filt_est`). Commit fcb6536 added the reasons of the scheduled registers (a documentation input, no layout input), and `make census census-selftest gating-table-selftest` then passed on the same build |
| `release-4` | `signoff run signoff/hds_top.toml --release --out build/signoff-release` on the build of `signoff-11`, the checkout at fcb6536 | SIGNOFF PASS by the release bars, 31 checks passed, `lock` and `record` included, nothing open |
| `drc-extra-4` | the kit's extra DRC rules on the GDS of `signoff-11`, outside `make signoff` | PASS, 862 rules, no marker (1.8 hours) |
| `ci-7ddbf71` | `.ci/run` on a clean clone of 7ddbf71 with an empty HOME, alone on the machine | passed in 26 minutes, of which the object number proof and its self-test took 10; the proof then moved to `make signoff` (c6826c6) |

The record of the release, with the census before and after, power by group, every target of both releases and a picture with the gates and spare clusters marked, is `runs/recovery.rst`.

## Status

Closed: release 1.3 passes sign-off at both levels with nothing pending in `signoff-12` (31 checks at level `hds_top_eco2`, `frozen` included) and by the release bars in `release-5` (32 checks, `lock` and `record` included), with every own check of both levels, and meets every mission target with no cell added, removed, moved or resized. Release 1.2 passed again in the same run. Releases 1.0 and 1.1 passed sign-off in `signoff-8`, `release-2`, `signoff-9` and `release-3`, and commit b43dc46 rebuilt both with SIGNOFF PASS in `signoff-10`. Both modes are timed and repaired by the flow from the clock tree on, and the reset nets are rebuilt as trees. Every timing exception is accounted for in the specification, and the reset pins' exceptions are backed by testbench assertions (`runs/exceptions.rst`). On release 1.3 the bench's twelve runs cover every line and 99.5% of the branches and catch 30 of 30 mutants and 20 of 20 in control logic, and its run `discard` catches the five faulty copies of the patched RTL. Mutant 91 of release 1.2, which sign-off sets aside, is proved to change no APB reply (`make prove-result-gate`, `runs/mutant_survivors.rst`).

Open:

- The placed cell count is well above the plan's estimate of 31,000 at every window size (`runs/group_window.rst` and the specification); the window is set to 2, the nearest value. Release 1.2 places 43,603 cells.
- The spare clusters take 1.12% of the standard-cell area, not the plan's 2%: 40 clusters of the planned contents take 10,451 um2 on a block of about 932,000 um2 of standard cells, and 2% would need about 70 clusters. The planned count and contents were kept, since two rows of 40 already bring every flip-flop within 200 um of one (worst 175.1 um).
- The spare cells are not listed by name in the sign-off configuration. Sign-off's structure check finds nothing on them, and an `[[allow]]` entry for `spare*` fails its `listed` item because it matches no finding (run `spare-allow-1`, `runs/recovery.rst`). `make check-spares` holds them instead.
- Registers of one or two flip-flops keep their load multiplexers although they load in under a tenth of the cycles, because a gate cell is larger than two multiplexers (`doc/clock_gating.rst`). The census finds a register's load enable from the netlist's structure and finds none for 29 groups of 227 flip-flops. Their reasons, and those of two registers whose select it took wrongly (`u_cdc.sets`, `u_haze.used`), come from the RTL.
- The sizing pass for area and power took back every move it tried in `signoff-11`, since 98.6% of the logic gates already have the smallest drive of their function. The recovery comes from the constants and the clock gates.
- The proof of mutant 91 rests on k-induction alone (PDR did not close in 600 s) and covers the crossing of release 1.2. Sign-off sets the same mutant aside at level `hds_top_eco2`, whose crossing differs only in `STATUS` bit 11, and the proof was not run on that copy.
- The interface document says that the acknowledge decides when the APB side sees it and the core's reset state in the same clk_apb cycle. That case cannot occur, since a core reset clears the acknowledge and the core's up state together, so no test shows it.
- The object number proof turns the clock gate into a load enable (`formalff -declockgate`) to stay a one-clock proof. The gate's glitch behaviour is outside both proofs.
- Sign-off leaves the kit's extra DRC rules out at this size (`[decks] extra_rules = false`, as at a release). They were run once, outside `make signoff`, on each release's layout: 0 markers over 862 rules on release 1.0 (`drc-extra-2`), 1.1 (`drc-extra-3`) and 1.2 (`drc-extra-4`, 1.8 hours). On release 1.3: 0 markers over 862 rules in 1.6 hours (`drc-extra-5`) (`runs/extra_drc.rst`).
- The block carries filler cells but no metal fill, and sign-off's density rules were not run (`[decks] density` is off); metal fill and the density check are left to the chip.
- IR drop is measured with every TopMetal1 pin of the block as an ideal source; the chip's TopMetal2 feed sets the real figure.
- The SRAM macros are outside the scan chains, with their BIST pins tied off, so production test does not reach their arrays or the logic that only feeds or reads them. No test patterns were generated and no fault coverage was measured.
- Sign-off's RTL check rests 48 of 31,015 compare points (the channel flags) on 20,000 random cycles, not on a proof. The delivered netlist is proven gate for gate against the placed one (`make equivalence-final`), and the placed one against the RTL (`make equivalence`).
- No check here measures crosstalk or electromigration on the clock trunk, and sign-off's routing check holds the trunk's nets to the layer spacing, not to their double spacing.
- The grouper takes 1.5 cycles for a run without merges and m + 2 cycles for one with m merges. Runs end at most every second cycle except at cuts, which leaves 25% margin, and the 16-entry run FIFO absorbs the cuts. A track boundary lost to a full run FIFO joins two tracks, and grouping in the next track then degrades, as the specification states.
- The profile write-backs in flight are forwarded by address alone, without valid bits. This is correct because the clear sweep after every reset fills all three write registers.
- The tree holds the registers back with delay cells so that the macros can be clocked early, which adds some variation pessimism to paths that do not share them.
- The four-state reset check runs on the RTL, where an unknown condition takes the else branch, and on the placed (CI) and routed (`make signoff`) netlists, where the kit's cell models carry unknowns gate by gate. Both cover one reset sequence with one set of traffic.
- The bench's run `minres` cannot show the capture hazard that the transfer word prevents, since RTL simulation has no delays. The bench's `config` run draws noise that can, with other seeds, make a small object on a response table entry that the run does not load; the committed seed does not.
- The released flows of 1.0 and 1.1 (b43dc46) keep a global-route overflow stop that could not fire; the trunk's stage counts the router's congestion markers and its self-test shows it stopping.
- Release 1.3 changes wires and vias on Metal1 to Metal5 and Via1 to Via4, not on Metal1 to Metal4 alone as the plan aimed. Six rerouted nets reach Metal5, two of them new long nets for which the route stage asks for Metal2 to Metal4. Four route trials did not keep them lower without rerouting thousands of released nets (`runs/eco2.rst`). The base layers and TopVia1 to TopMetal2 are unchanged. The frozen table's `layers` key lists the layers that sign-off holds unchanged, as sign-off reads it, not the changed ones.
- The router decides where an old connection is cut. Of the nets whose pins changed, 8 kept parts of their wires and 9 (mostly the freed tie nets) were wired anew, and no check shows that each cut lies on the lowest layer that allows it.
- A core reset of `DISCARDED` cannot be seen at the ports: the clear sweep after every reset clears it before a status read can reach it. A copy of the patched RTL without that reset passes the run `discard` (probe `discarded-no-reset`), and the four-state reset check does not see it either. Sign-off's `equiv` and `rtl` checks hold the spare flip-flop's reset pin to the RTL's reset.
- A discard is recorded two clk_core cycles ahead of the count of a drop of the same object, so around a sweep start a discard can be missed while an earlier drop is counted (interface document). The first run `discard` expected at most one cycle and failed (run `eco2-bench-1`); the specification now states the timing, and the run checks it.
- The ECO level's bench has twelve runs, sign-off's most: the run `discard` begins with the whole sequence of `table` and takes its place in the list, and the locked bench of 1.2, `table` included, runs unchanged through `make eco2-compat`. The runs take about 116 s together on a loaded machine, against sign-off's 40 s; those of release 1.2 took 96 s there.
- Before routing, the placement estimates give the scan enable net `net2181` no parasitics, which the edit stage allows (STA-3366), so its shift paths were not timed before routing; sign-off times them on the routed layout.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants of release 1.2 and of the ECO's patched copy (level `hds_top_eco2`); the flow through placement; equivalence of the placed netlist with the RTL; sign-off's early checks; the floorplan and scan check, which holds the die, core, macros and pins to those of release 1.1; the reset check on the RTL and the placed netlist, the scan shift and the reset synchronizer testbench; the bench's runs in the four-state simulator; the grouper boundary proof and the result gate proof; each with its self-test |
| `make signoff` | release 1.2: the whole flow to GDS and the views, the own checks on the routed netlist (clock tree, hold buffers, schedule, reset check, scan shift through every chain, reset synchronizers, equivalence of the finished netlist with the placed one, the written constraints, the pin table and that it is unchanged, clock latency, timing exceptions, constants, spare cells, the global-route stop, the table reset bench, the reset comparison with release 1.1, the object number proof and the result gate proof, each with its self-test), the sign-off command, the census with its self-test and that of the gating table; then release 1.3 (`make signoff-eco2`): the ECO's stages, its proof, its own checks (`eco2-cones`, `eco2-checks`, `eco2-compat`, each with its self-test) and the sign-off command on `hds_top_eco2`; `SIGNOFF_FLAGS=--record` writes the recorded figures anew |
| `make eco2-views` | the ECO's stages and views of release 1.3 in `build/hds_top_eco2` (`eco2-src`, `eco2-synth`, `eco2-edit`, `eco2-equivalence`, `eco2-route`, `eco2-gds` one by one) |
| `make views` | GDS, LEF, Liberty for three corners, netlist, SPEF and SDC in `build/hds_top/views`; stops unless both written SDCs pass their check |
| `make pin-table` | writes `doc/pins.rst` from the abstract |
| `make spare-table` | writes `doc/spares.rst`, the spare clusters, from the finished layout |
| `make eco2-spare-table` | writes `doc/spares.rst` from the finished layout of ECO 2 (release 1.3), with the spare cells that it uses marked and listed with their roles |
| `make census` | cells, area and workload power by class, group and unit, and each register group's load enable duty, from the routed netlist and the sign-off run (`scripts/census.py`) |
| `make gating-table` | writes `doc/clock_gating.rst` from the census of release 1.1 and that of the build |
| `make recovery-picture`, `make readme-picture`, `make eco2-picture` | the layout pictures in `runs/` |
| `make eco2-routed-paths` | the new paths of release 1.3 and the sinks of its flip-flop's leaf, timed on the routed layouts of 1.2 and 1.3 |
| `tests/run_bench.sh [run ...]` | the bench runs in Verilator, as sign-off runs them |

`.ci/run` installs what CI needs and calls `make -k -j3 -O ci`. On a clean clone of commit 4d570dd, with an empty HOME and alone on the machine, it passed in 10.3 minutes (618 s, run `ci-4d570dd`), with the ECO's function added; three parts at a time brought it under the aim of 20 minutes (13.8 minutes at 7d8d925 beside one DRC run). `build/` is a link to a folder outside the checkout, and make rebuilds every result from the committed files. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff` (configured in `signoff/hds_top.toml` and `signoff/hds_top_eco2.toml`, with the locked limits in `signoff/hds_top.limits.toml` and `signoff/hds_top_eco2.limits.toml`) and the four design tools listed in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and SymbiYosys.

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
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, and the generated pin table, spare cell table and gating table |
| `eco/eco2/` | release 1.3: the RTL and bench patches, the ECO's stage scripts and its make includes |
| `runs/` | the table of runs, a record of each run that decided something, and the census of releases 1.1 and 1.2 |
