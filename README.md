# Tikopia-HDS

Tikopia-HDS is the four-channel haze and defect separator of a wafer-surface scanner's detection ASIC. It takes one set of four 16-bit samples, a spindle angle and a track strobe per cycle at 150 MHz, keeps a background profile of 512 bins per channel, flags samples that stand out from it, groups flagged runs of neighbouring tracks into objects and classifies each object through a response table, where a table word can mark an object as one to discard. It sends 64-bit defect and haze records, and the host configures it over APB on its own clock. It is one flat block, `hds_top`, in IHP SG13G2, with ten SRAM macros, taken from RTL to GDS here. Release 1.5 is a full-layer revision of release 1.4 that adds a memory built-in self-test of the ten macros (March C- with a solid and a checkerboard background, at speed on `clk_core`, controlled over APB). Release 1.4 ran `clk_core` at 150 MHz (6.667 ns) in place of the 120 MHz of release 1.3. The function, the registers of release 1.4, the pins, outline, macro places, modes and every target of release 1.5 are those of release 1.4.

The trunk builds two levels from one checkout and one synthesized netlist: `hds_top_150`, the 4:1 strip, and `hds_top_3mm`, the same design laid out for a 3.07 mm slot (specification, Release 1.6: a derivative for a 3 mm slot). The trunk holds release 1.7, which changes the grouper on both levels: an object number is free again once its close or fold has been issued, and a run that meets a full window of previous runs is grouped in 1.5 cycles at GROUP_WINDOW 2, faster than runs can end (specification, Grouper). Release 1.7 is signed off on both levels (run `signoff-17`, commit e87ba90), and its layouts are the delivered ones.

![Routed layout of hds_top_3mm, release 1.7](runs/layout_3mm.png)

The layout of `hds_top_3mm` is 3,052 x 1,323 um: the profiles along the south edge, the object slices along the north edge, and the run store and the response table in the logic band between them (picture made by `make readme-picture LEVEL=hds_top_3mm` from the layout of run `signoff-17`). The strip's picture is `runs/layout.png`.

Design tools: see [tools/README.rst](tools/README.rst) for the tools and versions that run each step.

## Targets

The table gives release 1.7 on both levels, whose figures come from the sign-off run `signoff-17` of commit e87ba90, `make signoff SIGNOFF_FLAGS=--record` in a clean checkout into an empty build folder, with the own checks of both levels and of the design in the same run (SIGNOFF PASS on each level, 30 checks; the run then stopped at the gating table's self-test, which passed once two reasons were added in eb113f2, run `signoff-17-gating`), and from the runs named below. `signoff run --release` on the same build then passed on each level with 31 checks, the recorded figures and the lock among them (runs `release-10`, `release-11`). A figure from another run names it. All figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated, with `clk_core` at 6.667 ns. The figures of earlier releases are in the release notes (`doc/release_notes.rst`).

| target | limit | `hds_top_150` | `hds_top_3mm` | source |
|---|---|---|---|---|
| setup, clk_core and clk_apb, func | >= 0 | +0.048 ns | +0.204 ns | sign-off `slack` |
| setup, shift | >= 0 | +2.116 ns | +2.335 ns | sign-off `slack` |
| hold, both modes, slow and fast | >= 0 | +0.062 ns (fast), +0.241 ns (slow) | +0.074 ns (fast), +0.254 ns (slow) | sign-off `slack` |
| clk_core median insertion delay | <= 3.0 ns | 2.524 ns | 2.648 ns | `make check-clock-tree` |
| skew among unscheduled clk_core flops | <= 0.6 ns | 0.345 ns | 0.251 ns | the same |
| scheduled offsets | within 1.2 ns of the median, within 100 ps of plan | every one of 24 groups within 45 ps of plan, and each of the 38 macro clock pins (the test clock pins among them) within 100 ps (`runs/skew_schedule.tsv`) | every one of 24 groups within 50 ps of plan, and each of the 38 macro clock pins within 100 ps (`runs/skew_schedule_3mm.tsv`) | `make check-schedule` |
| hold buffers | < 8% of standard-cell area | 2.88% | 1.89% | `make check-hold-buffers` |
| static IR drop per rail, workload | < 3% | 0.067% VDD (0.80 mV), 0.076% VSS (0.91 mV) | 0.072% VDD (0.86 mV), 0.079% VSS (0.94 mV) | sign-off `ir` |
| static IR drop per rail, self-test | < 3% | not measured on release 1.7 (release 1.5: 0.095% VDD, 0.082% VSS, run `bist-power-1`) | not measured on release 1.7 (release 1.6: 0.103% VDD, 0.118% VSS, run `bist-power-2`) | `make signoff-bist-power` |
| die area | <= 3,789,043 um2 (`hds_top_150`), <= 4,045,000 um2 (`hds_top_3mm`) | 3,789,042 um2, unchanged | 4,037,584 um2, the outline of the first floorplan | sign-off `goals` |
| sustained rate | >= 1.0 sets per cycle | 1.0000 | 1.0000 (the same bench) | bench `workload` |
| latency, input register to the flag at the run builder | <= 5 cycles | 5 | 5 (the same RTL) | `make flag-latency` |
| DRC, LVS | no marker | 0, pass (the kit's extra rules not run on release 1.7) | 0, pass (the same) | sign-off `drc`, `lvs` |
| workload power (no limit) | | 73.0 mW | 73.4 mW | sign-off `power`, typical corner |
| self-test power (no limit) | | not measured on release 1.7 (release 1.5: 100.0 mW, run `bist-power-1`) | not measured on release 1.7 (release 1.6: 100.7 mW, run `bist-power-2`) | `make signoff-bist-power`, typical corner |
| pins, pin order, outline, macro places | those of release 1.1 (`hds_top_150`); the pin order of release 1.1 on each edge and the outline of the first floorplan (`hds_top_3mm`) | unchanged | pin order on each edge as the strip's, outline and macro places as at the first floorplan of release 1.6 | `make pin-table-unchanged`, `make check-floorplan` |
| placed cells (estimate) | about 31,000 | 58,078 placed at GROUP_WINDOW 2 | 55,955 placed at GROUP_WINDOW 2 | flow, sign-off `placement` |

The design is one flat level, so flat timing across a hierarchy has nothing to judge. Sign-off times the whole flat layout in both modes at all three corners. The sign-off command `signoff`, installed on the machine, is the project's sign-off tool, and only its verdict SIGNOFF PASS signs a level off.

## Release 1.7

Release 1.7 changes the grouper's RTL (specification, Grouper: Object numbers, Window and Rate), and both levels were laid out again and signed off with the same limits (`runs/release_1_7.rst`). Three causes in the flow were mended on the way: the self-test registers that global placement moves into their collar boxes were piled on a few places at the boxes' corners, and legalization spread them out of the boxes; on `hds_top_3mm` the scan chains' links crossed the run store, and the nets that pass round the store's east end needed Metal2 and Metal3 to keep fewer tracks back (0.55 and 0.35); and tie cells are moved to their loads after legalization on both levels. The bench's fifteen runs, `make grouper-bench` with its self-test, the grouper boundary proof and the reset comparison pass on the mended RTL, and on the RTL of release 1.6 the runs `numbers`, `window_pairs` and `window_full` fail as they should (`runs/grouper_runs.rst`).

## Releases

Each release is rebuilt from a checkout of the last commit that builds it, by `make signoff` into an empty build folder. Up to 2e2d46d a build holds a release and the change order on its routed database as two levels. From de6d97d on, the trunk builds `hds_top_150`, which is release 1.4 up to 899b3e5 and release 1.5 after it, and from ee5ffab on it builds `hds_top_3mm`, release 1.6, beside it from the same checkout. Release 1.4 was rebuilt once from 899b3e5 by `make signoff` into an empty build folder (run `rebuild-1-4`, SIGNOFF PASS with 30 checks, its recorded figures met within 2%). The release notes (`doc/release_notes.rst`) give each release's runs, rebuild and open items, and each release has its chapter in the specification.

| release | sign-off ran on | runs | last commit that rebuilds it | command |
|---|---|---|---|---|
| 1.0 | 2d89dc6 | `signoff-8`, `release-2` | b43dc46 | `make signoff` |
| 1.1 | 8bbfe47 (`release-3` on bb04cc0, records only) | `signoff-9`, `release-3` | b43dc46 | `make signoff` |
| 1.2 | c6826c6 | `signoff-11`, `release-4`; rebuilt in `signoff-12` | 2e2d46d | `make signoff` (level `hds_top`) |
| 1.3 | 5004ae3 | `signoff-12`, `release-5`, `drc-extra-5` | 2e2d46d | `make signoff` (level `hds_top_eco2`, after 1.2) |
| 1.4 | d2d9f2f | `signoff-13`, `release-6`, `drc-extra-6`; rebuilt in `rebuild-1-4` | 899b3e5 | `make signoff` (level `hds_top_150`) |
| 1.5 | 6655502 (records 5b76fc5) | `signoff-15`, `release-7`, `drc-extra-7`, `bist-power-1`; rebuilt in `signoff-16`, `release-8` | 52c97c2 | `make signoff` (level `hds_top_150`) |
| 1.6 | 1e0708d (records ed8ce7c and after) | `signoff-16`, `release-9`, `drc-extra-8`, `bist-power-2` | 52c97c2 | `make signoff` (level `hds_top_3mm`) |
| 1.7 | e87ba90 (gating reasons eb113f2, records 49db857 and after) | `signoff-17`, `signoff-17-gating`, `release-10` (strip), `release-11` (`hds_top_3mm`) | the trunk | `make signoff` (both levels) |

Release 1.0 is the block as first signed off (`runs/release_1_0.rst`). Release 1.1 added `MINRES0` .. `MINRES3` (`runs/eco1.rst`), release 1.2 took back area and power and added spare cells (`runs/recovery.rst`), release 1.3 added discard marking by a change in the metal layers alone (`runs/eco2.rst`), release 1.4 ran at 150 MHz (`runs/release_1_4.rst`), release 1.5 added the memory self-test (`runs/release_1_5.rst`) release 1.6 laid it out for a 3 mm slot (`runs/release_1_6.rst`) and release 1.7 mends the grouper's object numbers and window rate (`runs/release_1_7.rst`). At 52c97c2 `make signoff` also compares the strip's finished layout with that of release 1.5 (`make strip-compare`) and runs the bench of release 1.4 on the RTL (`make bench-1-4`). Both stay in the tree, outside `make signoff` and CI, because the grouper of release 1.7 changes the strip's layout and the number rule that the bench of release 1.4 expects.

## Open

The main open items of the trunk follow, release 1.7's first.

- The strip's setup slack is +0.048 ns. Its worst path ends in a four-input NAND driving 0.10 pF, which the flow met by 4 ps in its own timing and left, since it repairs setup after routing with no margin.
- The self-test's power and IR drop and the kit's extra DRC rules were not run on the layouts of release 1.7.
- The bench checks that full-window runs lose nothing at the densest spacing, which two grouper cycles a run would also meet. The grouper's rate for these runs was measured only with scratch harnesses outside the project (runs `window-rate-1`, `window-rate-2`), and a faulty copy that compares a run one cycle after its last entry loads passes every run.
- The mutant check leaves survivor 99 (a term of the window overflow logic reached only after a lost boundary with runs on both sides), judged unreachable by reading, not proved.
- The least track length and the worst boundary's time are derived from probe counts, not simulated.
- The pin table of `hds_top_3mm` (`doc/pins_3mm.rst`) was written from a build of release 1.6 and not compared with the abstract of release 1.7; `make signoff` holds that level's pins to their edge, channel, layer and order, not to the table's coordinates.

The items of the earlier releases follow. The release notes list every item by release, and the record of release 1.6 lists what went unchecked there.

- The placed cell count is far above the plan's estimate of 31,000: 58,078 on the strip and 55,955 on `hds_top_3mm` in release 1.7.
- The memory self-test does not cover port interaction, retention, the write bit masks or the macros' functional pins. No scan test patterns were generated and no fault coverage was measured.
- The test enables meet the slow corner's 0.91 ns input hold only in a report (`make bist-enable-slack`). The constraints ask 0.4 ns.
- The bench's twelve runs take 51 s measured alone (`bench-alone-2`), against sign-off's 40 s guidance.
- On `hds_top_3mm` the unit regions are measured, not enforced, and the tie cells are moved after each repair's legalization by a level setting, which leaves the ECO stage running its three rounds (`runs/release_1_6.rst`).
- `make signoff` does not run the equivalence of the placed netlist with the RTL. CI runs it for the strip, and it ran once for `hds_top_3mm` of release 1.6 (`equivalence-3mm-1`).
- The kit's extra DRC rules are outside `make signoff` and were run once on each release's layout (`drc-extra-7` on the strip, `drc-extra-8` on `hds_top_3mm`), not on release 1.7.
- The block has no metal fill, and the density rules were not run. Both are left to the chip.
- IR drop is measured with every TopMetal1 pin as an ideal source.
- Sign-off's RTL check rests 48 compare points on random cycles, not on a proof.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants; the flow through placement; equivalence of the placed netlist with the RTL; sign-off's early checks; the floorplan and scan check, which holds the die, core, macros and pins to those of release 1.1; the reset check on the RTL and the placed netlist, the scan shift and the reset synchronizer testbench; the bench's runs in the four-state simulator; the forward bench and the flag latency test; the grouper boundary proof, the result gate proof and the profile write proof; the memory self-test against faulty macro models; the grouper's runs at three windows; the quiet-cycle assertion's self-test; each with its self-test; and for `hds_top_3mm` the flow through placement, sign-off's early checks and the floorplan check (its self-test runs in `make signoff`) |
| `make signoff` | builds and signs off both levels, `hds_top_150` and `hds_top_3mm`: synthesis once; for each level the flow to GDS, the views and the own checks on the routed layout (clock tree, hold buffers, schedule, each with its self-test, the four-state reset check on the netlist, scan shift through every chain, equivalence of the finished netlist with the placed one, the written constraints, the pin table, clock latency, timing exceptions, constants and ties, spare cells, the global-route stop, the floorplan check, each with its self-test), for the strip also that its pins equal those of release 1.1; then the design's own checks once (the reset check on the RTL, reset synchronizers, the table reset bench, the reset comparison with release 1.3, the object number, result gate and profile write proofs, the forward bench, the flag latency test, the memory self-test against faulty macro models, the grouper's runs at three windows, each with its self-test); the sign-off command on each level; the strip's census with its self-test and that of the gating table. `SIGNOFF_FLAGS=--record` writes the recorded figures anew |
| `LEVEL=hds_top_3mm` | selects the second level for a flow target, for example `make place LEVEL=hds_top_3mm`, `make check-floorplan LEVEL=hds_top_3mm` or `make finish LEVEL=hds_top_3mm`; the default is `hds_top_150` |
| `make views` | GDS, LEF, Liberty for three corners, netlist, SPEF and SDC in `build/hds_top/views` (`build/hds_top_3mm/views` for `hds_top_3mm`); stops unless both written SDCs pass their check |
| `make first-placement` | the unit regions of the first placement and the lengths and slacks of the long paths (residual transport, run store and table, slice broadcast, records, south inputs, self-test stream), in `build/LEVEL/first_placement` |
| `make strip-compare` | rebuilds the strip of release 1.5 from its sign-off commit 6655502 and compares the strip's finished DEF and netlist byte for byte and its GDS record by record with the dates set aside (by hand, outside `make signoff` and CI; the layout of release 1.7 differs from it) |
| `make loop-slack` | the slack into and out of each scheduled register group on the placed layout, from which the loop groups' offsets are set |
| `make feasibility FEASIBILITY_DEF=... FEASIBILITY_SPEF_SLOW=... FEASIBILITY_SPEF_FAST=...` | a routed layout timed with the constraints of release 1.3 at 6.667 ns, its failing endpoints by class and the slack around each register group (`runs/feasibility_150.rst`) |
| `make signoff-bist-power` | sign-off's power and IR checks on the finished layout at the memory self-test's activity (`-D window=bist`), into `build/signoff-bist-power-LEVEL` |
| `make bist-enable-slack` | a report of each test enable's data checks at the slow corner, with its hold slack against the slow Liberty's 0.91 ns |
| `make mbist-faults`, `make bench-1-4` | the self-test against faulty macro models; the bench and model of release 1.4 on the current RTL, by hand, outside `make signoff` and CI (its run `ids` expects the number rule of releases up to 1.6) |
| `make grouper-bench` | the bench runs `numbers` and `window_pairs` at GROUP_WINDOW 2 and 8 and `window_full` at 3 and 8, each window built from a copy of the package (`runs/grouper_runs.rst`) |
| `make congestion-global-route` | the heat map of the global route and the use of the tiles along the pin edge of each macro, in the rows and in the band |
| `make pin-table` | writes `doc/pins.rst` from the abstract (`doc/pins_3mm.rst` with `LEVEL=hds_top_3mm`) |
| `make spare-table` | writes `doc/spares.rst`, the spare clusters, from the finished layout (`doc/spares_3mm.rst` with `LEVEL=hds_top_3mm`) |
| `make census` | cells, area and workload power by class, group and unit, and each register group's load enable duty, from the routed netlist and the sign-off run (`scripts/census.py`) |
| `make gating-table` | writes `doc/clock_gating.rst` from the census of release 1.1 and that of the build |
| `make readme-picture`, `make recovery-picture` | the layout pictures in `runs/` (`runs/layout.png` for the strip, `runs/layout_3mm.png` with `LEVEL=hds_top_3mm`) |
| `tests/run_bench.sh [run ...]` | the bench runs in Verilator at 6.667 ns |

`.ci/run` installs what CI needs and calls `make -k -j3 -O ci`. On a clean clone of 49db857, the records of release 1.7, with an empty HOME, it passed in 26.1 minutes (1,564 s, run `ci-49db857`) with both levels placed, beside a sign-off run on the same machine; the aim is 20 minutes, which the last run alone on the machine met (817 s, `ci-9869786`, release 1.6). `build/` is a link to a folder outside the checkout, and make rebuilds every result from the committed files. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff` (configured for each level in `signoff/LEVEL.toml`, with its locked limits in `signoff/LEVEL.limits.toml`) and the four design tools listed in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and SymbiYosys.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `hds_pkg.sv` with `GROUP_WINDOW` |
| `tb/`, `model/`, `tests/` | the testbench, the reference model, the macro models, and the project's own benches, checks, proofs and their inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per stage, settings by stage, each level's settings in `flow/levels/`, and the skew schedule plans `skew_schedule.tsv` (strip) and `skew_schedule_3mm.tsv` |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything that names the design tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, release notes, and the generated pin tables, spare cell tables (`pins.rst`, `spares.rst` for the strip, `pins_3mm.rst`, `spares_3mm.rst`) and gating table |
| `runs/` | the table of runs, a record of each run that decided something, and the census of releases 1.1, 1.2 and 1.4 |
