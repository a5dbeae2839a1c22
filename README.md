# Tikopia-HDS

Tikopia-HDS is the four-channel haze and defect separator of a wafer-surface scanner's detection ASIC. It takes one set of four 16-bit samples, a spindle angle and a track strobe per cycle at 150 MHz, keeps a background profile of 512 bins per channel, flags samples that stand out from it, groups flagged runs of neighbouring tracks into objects and classifies each object through a response table, where a table word can mark an object as one to discard. It sends 64-bit defect and haze records, and the host configures it over APB on its own clock. It is one flat block, `hds_top`, in IHP SG13G2, with ten SRAM macros, taken from RTL to GDS here. The trunk holds release 1.4 (level `hds_top_150`), a full-layer revision of release 1.3 whose one new requirement is `clk_core` at 150 MHz (6.667 ns) in place of 120 MHz. The function, registers, pins, outline, macro places, modes and every other target are those of release 1.3.

![Routed layout of hds_top, release 1.4](runs/layout.png)

The strip is 3,870 x 979 um. The profiles and the run store lie along the south edge, the object slices and the response table along the north edge, and the logic between them (picture made by `make readme-picture` from the layout of run `signoff-13`).

Design tools: see [tools/README.rst](tools/README.rst) for the tools and versions that run each step.

## Targets

Release 1.4 figures come from the sign-off run `signoff-13` of commit d2d9f2f, `make signoff SIGNOFF_FLAGS=--record` in a clean checkout into an empty build folder, with the own checks in the same run. Release 1.3 figures come from `signoff-12` of commit 5004ae3 (level `hds_top_eco2`, at 120 MHz). All are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated. The limits are those of the requirements, with `clk_core` at 6.667 ns for release 1.4.

| target | limit | release 1.3 at 120 MHz (`signoff-12`) | release 1.4 at 150 MHz (`signoff-13`) | source |
|---|---|---|---|---|
| setup, clk_core and clk_apb, func | >= 0 | +1.193 ns | +0.305 ns | sign-off `slack` |
| setup, shift | >= 0 | +1.917 ns | +2.641 ns | sign-off `slack` |
| hold, both modes, slow and fast | >= 0 | +0.023 ns (fast), +0.199 ns (slow) | +0.069 ns (fast), +0.237 ns (slow) | sign-off `slack` |
| clk_core median insertion delay | <= 3.0 ns | 2.355 ns | 2.267 ns | `make check-clock-tree` |
| skew among unscheduled clk_core flops | <= 0.6 ns | 0.227 ns | 0.250 ns | the same |
| scheduled offsets | within 1.2 ns of the median, within 100 ps of plan | every group within 32 ps of plan | every one of 24 groups within 43 ps of plan (`runs/skew_schedule.tsv`) | `make check-schedule` |
| hold buffers | < 8% of standard-cell area | 0.54% | 1.30% | `make check-hold-buffers` |
| static IR drop per rail | < 3% | 0.056% (0.67 mV) | 0.085% (1.02 mV) | sign-off `ir` |
| die area | <= 3,789,043 um2 | 3,789,042 um2 | 3,789,042 um2, unchanged | sign-off `goals` |
| sustained rate | >= 1.0 sets per cycle | 1.0000 | 1.0000 at 150 MHz | bench `workload` |
| latency, input register to the flag at the run builder | <= 5 cycles | 4 | 5 | `make flag-latency` |
| DRC, LVS | no marker | 0, pass (extra rules: 0 in `drc-extra-5`) | 0, pass (extra rules: 0 in `drc-extra-6`) | sign-off `drc`, `lvs` |
| workload power (no limit) | | 51.7 mW | 70.8 mW | sign-off `power`, typical corner |
| pins, pin order, outline, macro places | those of release 1.1 | unchanged | unchanged | `make pin-table-unchanged`, `make check-floorplan` |
| placed cells (estimate) | about 31,000 | 43,603 placed at GROUP_WINDOW 2 | 46,849 placed at GROUP_WINDOW 2 | flow, sign-off `placement` |

The design is one flat level, so flat timing across a hierarchy has nothing to judge; sign-off times the whole flat layout in both modes at all three corners.

## Releases

Each release is rebuilt from a checkout of the last commit that builds it, by `make signoff` into an empty build folder. At b43dc46 that command builds release 1.0 (level `hds_top`), then the ECO on its routed database and sign-off of release 1.1 (level `hds_top_eco1`), with no lock folder beside the checkout (run `signoff-10`). At 2e2d46d it builds and signs off release 1.2 (level `hds_top`), then the ECO of release 1.3 on its routed database (level `hds_top_eco2`); commits b576650 to 2e2d46d, after the release commit 5004ae3 of 1.3, change documents and records alone. From de6d97d on, the trunk holds release 1.3 folded into `rtl/`, `tb/` and `model/` and builds one level, `hds_top_150`, which is release 1.4. The commits after d2d9f2f add records and documents, and the proof that the one surviving mutant changes no output (`tests/formal/profile_write*`, its fault patch and its make targets in `make ci` and `make signoff`), none of which is an input of the layout.

| release | sign-off ran on | runs | last commit that rebuilds it | command |
|---|---|---|---|---|
| 1.0 | 2d89dc6 | `signoff-8`, `release-2` | b43dc46 | `make signoff` |
| 1.1 | 8bbfe47 (`release-3` on bb04cc0, records only) | `signoff-9`, `release-3` | b43dc46 | `make signoff` |
| 1.2 | c6826c6 | `signoff-11`, `release-4`; rebuilt in `signoff-12` | 2e2d46d | `make signoff` (level `hds_top`) |
| 1.3 | 5004ae3 | `signoff-12`, `release-5`, `drc-extra-5` | 2e2d46d | `make signoff` (level `hds_top_eco2`, after 1.2) |
| 1.4 | d2d9f2f | `signoff-13`, `release-6`, `drc-extra-6` | the trunk | `make signoff` (level `hds_top_150`) |

Release 1.0 is the block as first signed off (`runs/release_1_0.rst`). Release 1.1 added `MINRES0` .. `MINRES3` (`runs/eco1.rst`), release 1.2 took back area and power and added spare cells (`runs/recovery.rst`), and release 1.3 added discard marking by a change in the metal layers alone (`runs/eco2.rst`); each has its chapter in the specification.

## Release 1.4

Release 1.4 runs `clk_core` at 150 MHz (specification, Release 1.4: 150 MHz). The routed layout of release 1.3 was first timed at 6.667 ns (`runs/feasibility_150.rst`): 332 endpoints failed setup by up to 0.473 ns, in the 512-word reads, the filter stage, the grouper, the classifier, the forward sums, the channel flag, the record outputs and a few others. Each class was closed at its cause (`runs/release_1_4.rst`):

- Skew schedule (DR-22): the six 512-word macros at -1.0 ns and their capture registers as late groups at +0.3 ns, 1.3 ns apart; the slices at -0.5 ns; the filter states at the offsets that balance them on the placed layout; the forward sums at +0.4 ns. Each reason in `flow/skew_schedule.tsv` states the derate and tolerances that it covers.
- RTL (DR-23): a profile stage between the capture register and the filter, so the latency is 5 of 5 and the forwarding of write-backs in flight covers distances 1 to 4; the residual and the MAD registered at E4, with the flag's product and compares in the transport stage to the run builder's E5 register.
- Synthesis and flow: synthesis at 6.667 ns, and setup repair in two passes with a 0.2 ns margin in place of the area sizing pass of release 1.2. The grouper, the classifier, the record outputs and the filter loop closed this way without a change of logic: the RTL of release 1.3 with the new schedule and flow met timing before any RTL change (run `trial-1`).
- Constraints (DR-24): in `shift` the reset pins' bound follows the scan clock, a quarter of its period, as the scan ports' budget does; the functional bounds follow 6.667 ns.
- Flow: the fast and typical corners take the standard cells' Liberty that sign-off reads.
- Bench: the stimulus of the bench of release 1.3 waits on events instead of a count of the other clock's cycles (`runs/bench_150.rst`, with its diff against the bench of 1.3 in `runs/bench_150.diff`); this and a wider window of clear sweep offsets in run `discard` are its only changes, and it passes at 6.667 ns and at 8.333 ns. The table reset bench times its resets from the core's sampling edge (`runs/table_reset_150.rst`).
- New tests: the extra bench `tests/forward_tb.sv` reads a bin at every distance from its write-back in flight and dithers across bin edges, with three faulty copies under `[[fault]]`; `make flag-latency` checks the flag 5 edges after the input register (`runs/forward_bench.rst`).

| run | what | verdict |
|---|---|---|
| `feasibility-1` | the routed layout of release 1.3 timed at 6.667 ns in both modes at the slow and fast corners (`make feasibility`) | 332 endpoints fail setup in `func`, worst -0.473 ns; none in `shift` or at hold |
| `trial-1` | the RTL of release 1.3 with the schedule, constraints and flow of release 1.4 (dea3961), to GDS, and sign-off's timing checks | +0.315 ns setup, +0.086 ns hold, every timing check passed |
| `signoff-13` | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of d2d9f2f into an empty build folder, every own check included (61 minutes) | SIGNOFF PASS, 30 checks passed, none pending, the eight faults included; every own check passed; figures recorded in `runs/signoff.csv` |
| `release-6` | `signoff run signoff/hds_top_150.toml --release --out build/signoff-release` on the build of `signoff-13`, the checkout at 54ca6f0 with the recorded figures | SIGNOFF PASS by the release bars, 31 checks passed, `lock` and `record` included, nothing open (24 minutes) |
| `drc-extra-6` | the kit's extra DRC rules on the GDS of `signoff-13`, outside `make signoff` | PASS, 862 rules, no marker (1.5 hours), on the GDS that `signoff-13` signed off (same sha256 before and after) |
| `ci-6fdb7b7` | `.ci/run` on a clean clone of 6fdb7b7 with an empty HOME, beside the last 4 minutes of `drc-extra-6` on one core | passed in 11.9 minutes (713 s), with the parts of `make ci` run three at a time |
| `ci-01cd1f9` | the same on a clean clone of 01cd1f9, the records of release 1.4, alone on the machine | passed in 11.2 minutes (672 s) |

## Status

Closed: release 1.4 passes sign-off with nothing pending in `signoff-13` (30 checks, the eight faults included) and by the release bars in `release-6` (31 checks, `lock` and `record` included), with every own check, and meets every target of the requirements at 150 MHz with the pins, pin order, outline, die and macro places of release 1.1. Every timing exception has a written reason in the specification, and the reset pins' exceptions are backed by testbench assertions (`make report-exceptions`). The bench's twelve runs cover every line and 99.5% of the branches and catch 29 of 30 mutants and 20 of 20 in control logic (`signoff-13`). The survivor, the profile write enable held at 1, is proved to change no output of the block (`make prove-profile-write`, run on the RTL of `signoff-13` after that run and now part of `make signoff` and CI, `runs/mutant_survivors.rst`). The bench's run `discard` catches the five faulty copies of the discard function, and the forward bench the three of the forwarding. Mutant 91 of release 1.2, which sign-off sets aside, is proved to change no APB reply on the crossing of release 1.4, with `STATUS` bit 11 (`make prove-result-gate`), and the object number proof runs on the RTL of release 1.4 (`make prove-object-id`). Releases 1.0 to 1.3 passed sign-off in their runs above.

Open:

- The placed cell count is well above the plan's estimate of 31,000 at every window size (`runs/group_window.rst` and the specification); the window is set to 2, the nearest value. Release 1.4 places 46,849 cells, 3,246 more than release 1.3, from the profile stage, the flag's registers and setup repair at 6.667 ns.
- The spare clusters take 1.05% of the standard-cell area, not the plan's 2%: 40 clusters of the planned contents take 10,451 um2, and 2% would need about 75 clusters. The planned count and contents were kept, since two rows of 40 bring every flip-flop within 200 um of one (worst 175.1 um in `signoff-13`).
- The spare cells are not listed by name in the sign-off configuration. Sign-off's structure check finds nothing on them, and an `[[allow]]` entry for `spare*` fails its `listed` item because it matches no finding (run `spare-allow-1`, `runs/recovery.rst`). `make check-spares` holds them instead.
- The feasibility record chose a change of logic for the grouper, the classifier and the filter loop, with the loop to become about 0.5 to 0.6 ns faster (the plan had 0.9 ns). Synthesis at 6.667 ns and setup repair closed all three on the RTL of release 1.3 (`trial-1`), so their logic was not rewritten; the filter's path in gained the profile stage of DR-23. Their slack in `signoff-13` is in `runs/release_1_4.rst`, and the worst endpoint of the block is a 512-word read into its late capture register, which the schedule sets.
- Power rose from 51.7 mW at 120 MHz to 70.8 mW at 150 MHz, above the plan's estimate of about 65 mW, mostly in the clock network and the flip-flops (`runs/census_1_4`). No limit applies.
- Registers of one or two flip-flops keep their load multiplexers although they load in under a tenth of the cycles, because a gate cell is larger than two multiplexers (`doc/clock_gating.rst`). The census finds a register's load enable from the netlist's structure and finds none for 29 groups of 244 flip-flops. Their reasons come from the RTL.
- The bench's twelve runs take 59 s together, against sign-off's 40 s guidance, measured by sign-off's bench check alone on the machine but for one DRC run on one core (run `bench-alone-1`, 35 s of wall time with four runs at a time); in `signoff-13`, beside the own checks, they took 62 s.
- The flag latency can only be seen inside the block, so `make flag-latency` is an own test with a hierarchical probe of `u_runb.flag5`, outside sign-off's bench. The forward bench catches a wrong order of the write registers only in its run `dither`, and the write registers' start values only in sign-off's gate-level runs from random starts.
- The table reset bench times its resets from the core edge that samples the access request, and assumes that the request rises on the third clk_apb edge after PSEL (`runs/table_reset_150.rst`).
- The interface document says that the acknowledge decides when the APB side sees it and the core's reset state in the same clk_apb cycle. That case cannot occur, since a core reset clears the acknowledge and the core's up state together, so no test shows it.
- The object number proof turns the clock gate into a load enable (`formalff -declockgate`) to stay a one-clock proof, and the result gate proof rests on k-induction alone. The gate's glitch behaviour is outside both proofs.
- A core reset of `DISCARDED` cannot be seen at the ports: the clear sweep after every reset clears it before a status read can reach it, so a copy without that reset passes the run `discard`. Sign-off's `equiv` and `rtl` checks hold the register's reset to the RTL's.
- Sign-off leaves the kit's extra DRC rules out at this size (`[decks] extra_rules = false`, as at a release). They were run once, outside `make signoff`, on each release's layout: 0 markers over 862 rules on releases 1.0 to 1.3 (`drc-extra-2` to `drc-extra-5`), and 0 markers over 862 rules in 1.5 hours (`drc-extra-6`) on release 1.4 (`runs/extra_drc.rst`).
- The block carries filler cells but no metal fill, and sign-off's density rules were not run (`[decks] density` is off); metal fill and the density check are left to the chip.
- IR drop is measured with every TopMetal1 pin of the block as an ideal source; the chip's TopMetal2 feed sets the real figure.
- The SRAM macros are outside the scan chains, with their BIST pins tied off, so production test does not reach their arrays or the logic that only feeds or reads them. No test patterns were generated and no fault coverage was measured.
- Sign-off's RTL check rests 48 of 33,031 compare points (the classifier's partial products `u_class.part_hi`) on 20,000 random cycles, not on a proof. The delivered netlist is proven gate for gate against the placed one (`make equivalence-final`), and the placed one against the RTL (`make equivalence`).
- No check here measures crosstalk or electromigration on the clock trunk, and sign-off's routing check holds the trunk's nets to the layer spacing, not to their double spacing.
- The grouper takes 1.5 cycles for a run without merges and m + 2 cycles for one with m merges, counted in cycles and unchanged at 150 MHz. Runs end at most every second cycle except at cuts, which leaves 25% margin, and the 16-entry run FIFO absorbs the cuts. A track boundary lost to a full run FIFO joins two tracks, and grouping in the next track then degrades, as the specification states.
- The profile write-backs in flight are forwarded by address alone, without valid bits. This is correct because the clear sweep after every reset fills the three write registers; the filter state is forwarded only on a real leave.
- The tree holds the registers back with delay cells so that the macros can be clocked early, which adds some variation pessimism to paths that do not share them.
- The four-state reset check runs on the RTL, where an unknown condition takes the else branch, and on the placed (CI) and routed (`make signoff`) netlists, where the kit's cell models carry unknowns gate by gate. Both cover one reset sequence with one set of traffic.
- The bench's run `minres` cannot show the capture hazard that the transfer word prevents, since RTL simulation has no delays. The bench's `config` run draws noise that can, with other seeds, make a small object on a response table entry that the run does not load; the committed seed does not.
- The released flows of 1.0 and 1.1 (b43dc46) keep a global-route overflow stop that could not fire; the trunk's stage counts the router's congestion markers and its self-test shows it stopping.
- The open items of release 1.3's change in the metal layers alone (masks, cuts, the ECO level's bench) stand in `runs/eco2.rst`; that change is now part of the full-layer release 1.4.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants; the flow through placement; equivalence of the placed netlist with the RTL; sign-off's early checks; the floorplan and scan check, which holds the die, core, macros and pins to those of release 1.1; the reset check on the RTL and the placed netlist, the scan shift and the reset synchronizer testbench; the bench's runs in the four-state simulator; the forward bench and the flag latency test; the grouper boundary proof and the result gate proof; each with its self-test |
| `make signoff` | the whole flow to GDS and the views, the own checks on the routed netlist (clock tree, hold buffers, schedule, reset check, scan shift through every chain, reset synchronizers, equivalence of the finished netlist with the placed one, the written constraints, the pin table and that it is unchanged, clock latency, timing exceptions, constants, spare cells, the global-route stop, the table reset bench, the reset comparison with release 1.3, the object number proof, the result gate proof, the forward bench, the flag latency test and the floorplan check, each with its self-test), the sign-off command, the census with its self-test and that of the gating table; `SIGNOFF_FLAGS=--record` writes the recorded figures anew |
| `make views` | GDS, LEF, Liberty for three corners, netlist, SPEF and SDC in `build/hds_top/views`; stops unless both written SDCs pass their check |
| `make loop-slack` | the slack into and out of each scheduled register group on the placed layout, from which the loop groups' offsets are set |
| `make feasibility FEASIBILITY_DEF=... FEASIBILITY_SPEF_SLOW=... FEASIBILITY_SPEF_FAST=...` | a routed layout timed with the constraints of release 1.3 at 6.667 ns, its failing endpoints by class and the slack around each register group (`runs/feasibility_150.rst`) |
| `make pin-table` | writes `doc/pins.rst` from the abstract |
| `make spare-table` | writes `doc/spares.rst`, the spare clusters, from the finished layout |
| `make census` | cells, area and workload power by class, group and unit, and each register group's load enable duty, from the routed netlist and the sign-off run (`scripts/census.py`) |
| `make gating-table` | writes `doc/clock_gating.rst` from the census of release 1.1 and that of the build |
| `make readme-picture`, `make recovery-picture` | the layout pictures in `runs/` |
| `tests/run_bench.sh [run ...]` | the bench runs in Verilator at 6.667 ns |

`.ci/run` installs what CI needs and calls `make -k -j3 -O ci`. On a clean clone of 01cd1f9 with an empty HOME, alone on the machine, it passed in 11.2 minutes (672 s, run `ci-01cd1f9`), under the aim of 20 minutes. `build/` is a link to a folder outside the checkout, and make rebuilds every result from the committed files. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff` (configured in `signoff/hds_top_150.toml`, with the locked limits in `signoff/hds_top_150.limits.toml`) and the four design tools listed in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and SymbiYosys.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `hds_pkg.sv` with `GROUP_WINDOW` |
| `tb/`, `model/`, `tests/` | the testbench, the reference model, the macro models, and the project's own benches, checks, proofs and their inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per stage, the skew schedule plan `skew_schedule.tsv`, settings by stage |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything that names the design tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes, and the generated pin table, spare cell table and gating table |
| `runs/` | the table of runs, a record of each run that decided something, and the census of releases 1.1, 1.2 and 1.4 |
