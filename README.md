# Tikopia-HDS

Tikopia-HDS is the four-channel haze and defect separator of a wafer-surface scanner's detection ASIC. It takes one set of four 16-bit samples, a spindle angle and a track strobe per cycle at 150 MHz, keeps a background profile of 512 bins per channel, flags samples that stand out from it, groups flagged runs of neighbouring tracks into objects and classifies each object through a response table, where a table word can mark an object as one to discard. It sends 64-bit defect and haze records, and the host configures it over APB on its own clock. It is one flat block, `hds_top`, in IHP SG13G2, with ten SRAM macros, taken from RTL to GDS here. The trunk holds release 1.5 (level `hds_top_150`), a full-layer revision of release 1.4 that adds a memory built-in self-test of the ten macros (March C- with a solid and a checkerboard background, at speed on `clk_core`, controlled over APB). Release 1.4 ran `clk_core` at 150 MHz (6.667 ns) in place of the 120 MHz of release 1.3. The function, the registers of release 1.4, the pins, outline, macro places, modes and every target are those of release 1.4.

![Routed layout of hds_top, release 1.5](runs/layout.png)

The strip is 3,870 x 979 um. The profiles and the run store lie along the south edge, the object slices and the response table along the north edge, and the logic between them (picture made by `make readme-picture` from the layout of run `signoff-14`).

Design tools: see [tools/README.rst](tools/README.rst) for the tools and versions that run each step.

## Targets

Release 1.5 figures come from the sign-off run `signoff-15` of commit 6655502, `make signoff SIGNOFF_FLAGS=--record` in a clean checkout into an empty build folder, with the own checks in the same run (SIGNOFF PASS, 30 checks), and `release-7` (`--release`, 31 checks); `signoff-14` of 34663b5 built the same layout byte for byte. Release 1.4 figures come from `signoff-13` of commit d2d9f2f. All are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated, with `clk_core` at 6.667 ns.

| target | limit | release 1.4 (`signoff-13`) | release 1.5 (`signoff-15`) | source |
|---|---|---|---|---|
| setup, clk_core and clk_apb, func | >= 0 | +0.305 ns | +0.246 ns | sign-off `slack` |
| setup, shift | >= 0 | +2.641 ns | +2.176 ns | sign-off `slack` |
| hold, both modes, slow and fast | >= 0 | +0.069 ns (fast), +0.237 ns (slow) | +0.043 ns (fast), +0.190 ns (slow) | sign-off `slack` |
| clk_core median insertion delay | <= 3.0 ns | 2.267 ns | 2.550 ns | `make check-clock-tree` |
| skew among unscheduled clk_core flops | <= 0.6 ns | 0.250 ns | 0.364 ns | the same |
| scheduled offsets | within 1.2 ns of the median, within 100 ps of plan | every one of 24 groups within 43 ps of plan | every one of 24 groups within 44 ps of plan, and each of the 56 macro clock pins (the test clock pins among them) within 100 ps (`runs/skew_schedule.tsv`) | `make check-schedule` |
| hold buffers | < 8% of standard-cell area | 1.30% | 1.32% | `make check-hold-buffers` |
| static IR drop per rail, workload | < 3% | 0.085% (1.02 mV) | 0.078% (0.93 mV) | sign-off `ir` |
| static IR drop per rail, self-test | < 3% | | 0.095% VDD (1.14 mV), 0.082% VSS (0.98 mV), run `bist-power-1` | `make signoff-bist-power` |
| die area | <= 3,789,043 um2 | 3,789,042 um2 | 3,789,042 um2, unchanged | sign-off `goals` |
| sustained rate | >= 1.0 sets per cycle | 1.0000 | 1.0000 | bench `workload` |
| latency, input register to the flag at the run builder | <= 5 cycles | 5 | 5 | `make flag-latency` |
| DRC, LVS | no marker | 0, pass (extra rules: 0 in `drc-extra-6`) | 0, pass (extra rules: 0 in `drc-extra-7`) | sign-off `drc`, `lvs` |
| workload power (no limit) | | 70.8 mW | 72.5 mW | sign-off `power`, typical corner |
| self-test power (no limit) | | | 100.0 mW over the 67,850 ns of the test, run `bist-power-1` | `make signoff-bist-power`, typical corner |
| pins, pin order, outline, macro places | those of release 1.1 | unchanged | unchanged | `make pin-table-unchanged`, `make check-floorplan` |
| placed cells (estimate) | about 31,000 | 46,849 placed at GROUP_WINDOW 2 | 52,729 placed at GROUP_WINDOW 2 | flow, sign-off `placement` |

The design is one flat level, so flat timing across a hierarchy has nothing to judge; sign-off times the whole flat layout in both modes at all three corners.

## Releases

Each release is rebuilt from a checkout of the last commit that builds it, by `make signoff` into an empty build folder. At b43dc46 that command builds release 1.0 (level `hds_top`), then the ECO on its routed database and sign-off of release 1.1 (level `hds_top_eco1`), with no lock folder beside the checkout (run `signoff-10`). At 2e2d46d it builds and signs off release 1.2 (level `hds_top`), then the ECO of release 1.3 on its routed database (level `hds_top_eco2`); commits b576650 to 2e2d46d, after the release commit 5004ae3 of 1.3, change documents and records alone. From de6d97d on, the trunk holds release 1.3 folded into `rtl/`, `tb/` and `model/` and builds one level, `hds_top_150`: release 1.4 up to 899b3e5, and release 1.5 after it. The commits from d2d9f2f to 899b3e5 add records and documents, and the proof that the one surviving mutant changes no output (`tests/formal/profile_write*`, its fault patch and its make targets in `make ci` and `make signoff`), none of which is an input of the layout. Release 1.4 was not rebuilt from 899b3e5 after the trunk moved on.

| release | sign-off ran on | runs | last commit that rebuilds it | command |
|---|---|---|---|---|
| 1.0 | 2d89dc6 | `signoff-8`, `release-2` | b43dc46 | `make signoff` |
| 1.1 | 8bbfe47 (`release-3` on bb04cc0, records only) | `signoff-9`, `release-3` | b43dc46 | `make signoff` |
| 1.2 | c6826c6 | `signoff-11`, `release-4`; rebuilt in `signoff-12` | 2e2d46d | `make signoff` (level `hds_top`) |
| 1.3 | 5004ae3 | `signoff-12`, `release-5`, `drc-extra-5` | 2e2d46d | `make signoff` (level `hds_top_eco2`, after 1.2) |
| 1.4 | d2d9f2f | `signoff-13`, `release-6`, `drc-extra-6` | 899b3e5 | `make signoff` (level `hds_top_150`) |
| 1.5 | 6655502 (records 5b76fc5) | `signoff-15`, `release-7`, `drc-extra-7`, `bist-power-1` | the trunk | `make signoff` (level `hds_top_150`) |

Release 1.0 is the block as first signed off (`runs/release_1_0.rst`). Release 1.1 added `MINRES0` .. `MINRES3` (`runs/eco1.rst`), release 1.2 took back area and power and added spare cells (`runs/recovery.rst`), release 1.3 added discard marking by a change in the metal layers alone (`runs/eco2.rst`), release 1.4 ran at 150 MHz (`runs/release_1_4.rst`) and release 1.5 added the memory self-test (`runs/release_1_5.rst`); each has its chapter in the specification.

## Release 1.5

Release 1.5 adds a memory built-in self-test of the ten SRAM macros (specification, Release 1.5: memory built-in self-test; interface, Memory self-test; integration notes, production test sequence), so that production test reaches the 1.218 mm2 of SRAM that release 1.4 left outside the scan chains with its test pins tied off:

- Function: March C- over 512 addresses with a solid and a checkerboard background, one operation a cycle to all ten macros at once, reads on port A and writes on port B of the two-port macros and the table on its one port, compared after the capture register beside each macro's outputs. Each macro's collar keeps a sticky 32-bit failing-bit mask and the first failing address; `BIST_CTRL`, `BIST_STATUS`, `BIST_MASK0..9` and `BIST_ADDR0..9` start it, inject a fail from `INJECT_ADDR` on and read the results. A test takes 10,248 clk_core cycles from `START` to `BUSY` low, 68.3 us at 6.667 ns; the host then reloads the response table.
- RTL: the sequencer `u_bist` in the centre column and a collar beside each wrapper (`u_ch0.u_prof_bist` .. `u_class.u_tbl_bist`); the stream and the replies take a register stage in each channel tile. The test enables' registers have no clock gate and take the macro reset, the access enables at its first edge and the test enable one edge later (DR-25); every functional access enable is held low from the cycle before the test enable rises to the cycle after it falls, and each wrapper asserts it, off under `scan_en` (DR-28, DR-29).
- Constraints and flow: the test clock pins hang on their macro's early branch, so the schedule holds 56 macro clock pins; the test enables, which have no Liberty arc, are timed by data checks against both clock pins of their port in both modes (specification, Timing exceptions of release 1.5); the collars and the sequencer are placed by region and checked by query (`make check-floorplan`); the floorplan's utilization bound rose from 54% to 57% of the unchanged outline; Metal5 keeps 0.05 of its tracks back in place of 0.15.
- Tests: the main bench's twelve runs gained the test (`runs/bench_1_5.diff`); the bench and model of release 1.4 pass unchanged on the new RTL (`make bench-1-4`); `make mbist-faults` finds six kinds of fault in faulty macro models with the right macro, address and bit; the four-state reset check covers every test enable on the RTL and the netlists; the wrapper assertion fires on a faulty copy (`make quiet-cycles-selftest`); the scan shift passes through the eight chains with the 1,172 new flip-flops in them.

| run | what | verdict |
|---|---|---|
| `signoff-14-stop1` | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 70fd158 into an empty build folder | stopped in `make reset-compare`, which did not list the self-test's 1,172 registers (12 minutes); the flow, views and the own checks before it passed |
| `drc-extra-7` | the kit's extra DRC rules on the GDS of `signoff-14-stop1`, outside `make signoff` | PASS, no marker (3,093 s); the GDS of `signoff-14` differs from it only in the dates of its records |
| `signoff-14` | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 34663b5 into an empty build folder | every own check passed; SIGNOFF FAIL on `crossings` alone (29 passed): `u_cdc.acc_refused` to `u_cdc.acc_err`, the new refusal bit of the access handshake, had no `[[crossing]]` entry (52 minutes) |
| `bist-power-1` | `make signoff-bist-power` on the build of `signoff-14`: sign-off's power and IR checks at the self-test's activity | PASS: 100.0 mW typical, static drop 0.095% (VDD) and 0.082% (VSS) against 3% |
| `signoff-15` | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 6655502, which lists that crossing, into an empty build folder | SIGNOFF PASS, 30 checks, none pending, the eight faults included; every own check passed before the command; the census step after it then stopped in the gating table's self-test on 13 registers without a reason, which 23e9f8e gives, and that step passed on the same build (58 minutes) |
| `ci-5b76fc5` | `.ci/run` on a clean clone of 5b76fc5 with an empty HOME, alone on the machine | passed in 14.2 minutes (849 s) |
| `release-7` | `signoff run signoff/hds_top_150.toml --release --out build/signoff-release` on the build of `signoff-15`, the checkout at 5b76fc5 with the recorded figures | SIGNOFF PASS by the release bars, 31 checks passed, `lock` and `record` included, nothing open (16 minutes) |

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

Closed: release 1.5 passes sign-off with nothing pending in `signoff-15` (30 checks, the eight faults included, every own check before the command) and by the release bars in `release-7` (31 checks, `lock` and `record` included), and meets every target of the requirements at 150 MHz with the pins, pin order, outline, die and macro places of release 1.1 (table above); the self-test's power and IR drop pass in `bist-power-1`, and the kit's extra DRC rules find no marker (`drc-extra-7`). The main bench's twelve runs cover 99.9% of lines and 99.6% of branches and catch 96.7% of all mutants and 100% of those in control logic; the one survivor is that of release 1.4, proved to change no output (`make prove-profile-write`). The census step that `make signoff` runs after the command stopped in `signoff-15` on 13 registers without a reason in the gating table; 23e9f8e gives them and the step passed on that build, but the whole `make signoff` was not run again after it.

Closed for release 1.4 (its runs above): release 1.4 passed sign-off with nothing pending in `signoff-13` (30 checks, the eight faults included) and by the release bars in `release-6` (31 checks, `lock` and `record` included), with every own check, and met every target of the requirements at 150 MHz with the pins, pin order, outline, die and macro places of release 1.1. Every timing exception has a written reason in the specification, and the reset pins' exceptions are backed by testbench assertions (`make report-exceptions`). The survivor of its mutants, the profile write enable held at 1, is proved to change no output of the block (`make prove-profile-write`, `runs/mutant_survivors.rst`). Mutant 91 of release 1.2, which sign-off sets aside, is proved to change no APB reply (`make prove-result-gate`), and the object number proof runs on the trunk's RTL (`make prove-object-id`). Releases 1.0 to 1.3 passed sign-off in their runs above.

Open:

- The placed cell count is well above the plan's estimate of 31,000 at every window size (`runs/group_window.rst` and the specification); the window is set to 2, the nearest value. Release 1.4 places 46,849 cells, 3,246 more than release 1.3, from the profile stage, the flag's registers and setup repair at 6.667 ns.
- The spare clusters take 1.05% of the standard-cell area, not the plan's 2%: 40 clusters of the planned contents take 10,451 um2, and 2% would need about 75 clusters. The planned count and contents were kept, since two rows of 40 bring every flip-flop within 200 um of one (worst 175.1 um in `signoff-13`).
- The spare cells are not listed by name in the sign-off configuration. Sign-off's structure check finds nothing on them, and an `[[allow]]` entry for `spare*` fails its `listed` item because it matches no finding (run `spare-allow-1`, `runs/recovery.rst`). `make check-spares` holds them instead.
- The feasibility record chose a change of logic for the grouper, the classifier and the filter loop, with the loop to become about 0.5 to 0.6 ns faster (the plan had 0.9 ns). Synthesis at 6.667 ns and setup repair closed all three on the RTL of release 1.3 (`trial-1`), so their logic was not rewritten; the filter's path in gained the profile stage of DR-23. Their slack in `signoff-13` is in `runs/release_1_4.rst`, and the worst endpoint of the block is a 512-word read into its late capture register, which the schedule sets.
- Power rose from 51.7 mW at 120 MHz to 70.8 mW at 150 MHz, above the plan's estimate of about 65 mW, mostly in the clock network and the flip-flops (`runs/census_1_4`). No limit applies.
- Registers of one or two flip-flops keep their load multiplexers although they load in under a tenth of the cycles, because a gate cell is larger than two multiplexers (`doc/clock_gating.rst`). The census finds a register's load enable from the netlist's structure and finds none for 29 groups of 244 flip-flops. Their reasons come from the RTL.
- The bench's twelve runs took 78 s together in `signoff-15` and 64 s in `release-7`, each beside other work, against sign-off's 40 s guidance; they were not timed alone for release 1.5. Release 1.4's took 59 s measured alone (run `bench-alone-1`). No run was shortened.
- The flag latency can only be seen inside the block, so `make flag-latency` is an own test with a hierarchical probe of `u_runb.flag5`, outside sign-off's bench. The forward bench catches a wrong order of the write registers only in its run `dither`, and the write registers' start values only in sign-off's gate-level runs from random starts.
- The table reset bench times its resets from the core edge that samples the access request, and assumes that the request rises on the third clk_apb edge after PSEL (`runs/table_reset_150.rst`).
- The interface document says that the acknowledge decides when the APB side sees it and the core's reset state in the same clk_apb cycle. That case cannot occur, since a core reset clears the acknowledge and the core's up state together, so no test shows it.
- The object number proof turns the clock gate into a load enable (`formalff -declockgate`) to stay a one-clock proof, and the result gate proof rests on k-induction alone. The gate's glitch behaviour is outside both proofs.
- A core reset of `DISCARDED` cannot be seen at the ports: the clear sweep after every reset clears it before a status read can reach it, so a copy without that reset passes the run `discard`. Sign-off's `equiv` and `rtl` checks hold the register's reset to the RTL's.
- Sign-off leaves the kit's extra DRC rules out at this size (`[decks] extra_rules = false`, as at a release). They were run once, outside `make signoff`, on each release's layout: 0 markers over 862 rules on releases 1.0 to 1.3 (`drc-extra-2` to `drc-extra-5`), and 0 markers over 862 rules in 1.5 hours (`drc-extra-6`) on release 1.4, and 0 markers in 3,093 s (`drc-extra-7`) on release 1.5 (`runs/extra_drc.rst`).
- The block carries filler cells but no metal fill, and sign-off's density rules were not run (`[decks] density` is off); metal fill and the density check are left to the chip.
- IR drop is measured with every TopMetal1 pin of the block as an ideal source; the chip's TopMetal2 feed sets the real figure.
- The memory self-test covers the arrays, decoders and the used read and write paths of the ten macros by March C- with two backgrounds (specification, Release 1.5: what the test does not cover). It does not run both ports of a two-port macro at once (port interaction, write collisions), does not use port B's read path or port A's write path, does not test retention (no pause) or the write bit masks, and does not reach the macros' functional address, data and enable pins or the logic in front of them: the macros stay outside the scan chains and scan captures nothing at their inputs. No scan test patterns were generated and no fault coverage was measured.
- The self-test is larger than the plan's estimate: 1,172 flip-flops against about 900, and about 5,900 placed cells against 3,500 (`runs/release_1_5.rst`); release 1.5 places 52,729 cells, further from the estimate of 31,000 than release 1.4. The synthesized netlist fills 55.4% of the unchanged outline, and the floorplan's bound rose from 54% to 57%.
- The test enables' data checks ask 0.4 ns of hold, the fast Liberty's largest input hold, where hold binds; at the slow corner the inputs' hold reaches 0.91 ns, which no constraint asks of the enables. `scripts/bist_enable_slack.tcl` reads them on the finished layout: every enable meets 0.91 ns at the slow corner with at least 0.689 ns to spare (run `bist-enable-slack-1`, `runs/release_1_5.rst`), but only as a report.
- The registers of the test enables and the test's read and write enables take the macro reset synchronously, which synthesis folds into their data input, so `make reset-compare` lists them as registers with no reset cell; the four-state reset check is what holds every test enable low from the fifth clk_core edge, on the RTL and the netlists.
- The wrappers' quiet-cycle assertions have no labels, so the exceptions table cites the constraints' reason for the test enables' data checks.
- Release 1.4 was not rebuilt from 899b3e5 once the trunk had moved on; its figures are those of `signoff-13`.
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants; the flow through placement; equivalence of the placed netlist with the RTL; sign-off's early checks; the floorplan and scan check, which holds the die, core, macros and pins to those of release 1.1; the reset check on the RTL and the placed netlist, the scan shift and the reset synchronizer testbench; the bench's runs in the four-state simulator; the forward bench and the flag latency test; the grouper boundary proof, the result gate proof and the profile write proof; the memory self-test against faulty macro models; the bench and model of release 1.4 on the current RTL; the quiet-cycle assertion's self-test; each with its self-test |
| `make signoff` | the whole flow to GDS and the views, the own checks on the routed netlist (clock tree, hold buffers, schedule, reset check, scan shift through every chain, reset synchronizers, equivalence of the finished netlist with the placed one, the written constraints, the pin table and that it is unchanged, clock latency, timing exceptions, constants, spare cells, the global-route stop, the table reset bench, the reset comparison with release 1.3, the object number proof, the result gate proof, the forward bench, the flag latency test, the floorplan check, the profile write proof, the memory self-test against faulty macro models, the bench of release 1.4 on the current RTL and its copies against 899b3e5, and the self-test pins in the four-state reset check, each with its self-test), the sign-off command, the census with its self-test and that of the gating table; `SIGNOFF_FLAGS=--record` writes the recorded figures anew |
| `make views` | GDS, LEF, Liberty for three corners, netlist, SPEF and SDC in `build/hds_top/views`; stops unless both written SDCs pass their check |
| `make loop-slack` | the slack into and out of each scheduled register group on the placed layout, from which the loop groups' offsets are set |
| `make feasibility FEASIBILITY_DEF=... FEASIBILITY_SPEF_SLOW=... FEASIBILITY_SPEF_FAST=...` | a routed layout timed with the constraints of release 1.3 at 6.667 ns, its failing endpoints by class and the slack around each register group (`runs/feasibility_150.rst`) |
| `make signoff-bist-power` | sign-off's power and IR checks on the finished layout at the memory self-test's activity (`-D window=bist`), into `build/signoff-bist-power` |
| `make bist-enable-slack` | a report of each test enable's data checks at the slow corner, with its hold slack against the slow Liberty's 0.91 ns |
| `make mbist-faults`, `make bench-1-4` | the self-test against faulty macro models; the bench and model of release 1.4 on the current RTL |
| `make congestion-global-route` | the heat map of the global route and the use of the tiles along each macro's pin edge |
| `make pin-table` | writes `doc/pins.rst` from the abstract |
| `make spare-table` | writes `doc/spares.rst`, the spare clusters, from the finished layout |
| `make census` | cells, area and workload power by class, group and unit, and each register group's load enable duty, from the routed netlist and the sign-off run (`scripts/census.py`) |
| `make gating-table` | writes `doc/clock_gating.rst` from the census of release 1.1 and that of the build |
| `make readme-picture`, `make recovery-picture` | the layout pictures in `runs/` |
| `tests/run_bench.sh [run ...]` | the bench runs in Verilator at 6.667 ns |

`.ci/run` installs what CI needs and calls `make -k -j3 -O ci`. On a clean clone of 5b76fc5, the records of release 1.5, with an empty HOME and alone on the machine, it passed in 14.2 minutes (849 s, run `ci-5b76fc5`), under the aim of 20 minutes; release 1.4's took 672 s (`ci-01cd1f9`). `build/` is a link to a folder outside the checkout, and make rebuilds every result from the committed files. A stage is redone when the content of its inputs changes.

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
