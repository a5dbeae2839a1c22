# Tikopia-HDS

Tikopia-HDS is the four-channel haze and defect separator of a wafer-surface scanner's detection ASIC. It takes one set of four 16-bit samples, a spindle angle and a track strobe per cycle at 120 MHz, keeps a background profile of 512 bins per channel, flags samples that stand out from it, groups flagged runs of neighbouring tracks into objects and classifies each object through a response table. It sends 64-bit defect and haze records, and the host configures it over APB on its own clock. It is one flat block, `hds_top`, in IHP SG13G2, with ten SRAM macros, taken from RTL to GDS here.

![Routed layout of hds_top](runs/layout.png)

The strip is 3,870 x 979 um. The profiles and the run store lie along the south edge, the object slices and the response table along the north edge, and the logic between them (picture made by `make readme-picture`).

## Targets

Figures come from the sign-off run `signoff-6` of commit dcb3ace (`make signoff` in a clean checkout), at the slow corner (1.08 V, 125 C) with 5% OCV unless stated. The own checks ran in the same `make signoff`. Every layout figure equals that of the earlier runs `signoff-2` to `signoff-5`, since the RTL, the outline and the layout scripts have not changed since commit dd4727c.

| target | limit | measured | source |
|---|---|---|---|
| setup, clk_core and clk_apb, func | >= 0 | +1.115 ns | sign-off `slack` |
| setup, shift | >= 0 | +0.436 ns | sign-off `slack` |
| hold, both modes, slow and fast | >= 0 | +0.084 ns (fast), +0.263 ns (slow) | sign-off `slack` |
| clk_core median insertion delay | <= 3.0 ns | 2.238 ns (sign-off's mean latency 2.262 ns) | `make check-clock-tree` |
| skew among unscheduled clk_core flops | <= 0.6 ns | 0.219 ns (sign-off 0.294 ns) | `make check-clock-tree` |
| scheduled offsets | within 1.2 ns of the median, within 100 ps of plan | every group within 50 ps of plan, see `runs/skew_schedule.tsv` | `make check-schedule` |
| hold buffers | < 8% of standard-cell area | 1.83% (2,202 cells) | `make check-hold-buffers` |
| static IR drop per rail | < 3% | 0.056% (0.67 mV), fed over the TopMetal1 pins | sign-off `ir` |
| sustained rate | >= 1.0 sets per cycle | 1.0000 | bench `workload` |
| DRC, LVS | no marker | 0, pass (the kit's main rules; the extra rules gave 0 too in run `drc-extra`, `runs/extra_drc.rst`) | sign-off `drc`, `lvs` |
| placed cells (estimate) | about 31,000 | 45,778 placed, 49,443 after finish, at GROUP_WINDOW 2 | flow, `runs/group_window.rst` |

Power in the workload run is 61.7 mW (sign-off `power`, typical corner). The design is one flat level, so flat timing across a hierarchy has nothing to judge; sign-off times the whole flat layout in both modes at all three corners.

## Status

Signed off: `make signoff` on a clean checkout of commit dcb3ace (run `signoff-6`) ended in SIGNOFF PASS, with 30 checks passed and none pending, and every own check passed. Its check `record` held the figures to `runs/signoff.csv`, which was written by the run `signoff-3` of commit dd4727c. The build of commit bdc10f3, with the same layout and bench, also passed the release bars (`signoff run --release`, run `release-1`). The RTL is frozen (see the specification, RTL freeze and outline), and the outline is fixed at 3,851 x 964 um of core. The bench has eleven runs, covers every line and 99.4% of the branches, and catches 29 of 30 mutants and 19 of 20 in control logic (`runs/mutant_survivors.rst`).

Open:

- The placed cell count is well above the plan's estimate of 31,000 at every window size (see `runs/group_window.rst`); the window is set to 2, the nearest value.
- Sign-off leaves the kit's extra DRC rules out at this size (`[decks] extra_rules = false`, as at a release). They were run once, on the layout of commit 63e4910, which has not changed since, and found no marker in two hours (`runs/extra_drc.rst`). They are not part of `make signoff`.
- The block carries filler cells but no metal fill, and sign-off's density rules were not run (`[decks] density` is off); metal fill is left to the chip.
- The shift mode is timed but not repaired by the flow, so nothing holds its setup slack (+0.44 ns on the reset recovery path) if the layout changes.
- A clean bin's mean absolute deviation can decay to 0, after which any positive residual flags. Real samples carry noise, and the bench uses noise and thresholds that keep the MAD above 0.
- The grouper takes 1.5 cycles for a run without merges and m + 2 cycles for one with m merges. Runs end at most every second cycle except at cuts, which leaves 25% margin, and the 16-entry run FIFO absorbs the cuts.
- A track boundary lost to a full run FIFO joins two tracks, and grouping in the next track then degrades, as the specification states.
- The profile write-backs in flight are forwarded by address alone, without valid bits. This is correct because the clear sweep after every reset fills all three write registers.
- IR drop is measured with every TopMetal1 pin of the block as an ideal source; the chip's TopMetal2 feed sets the real figure.
- The tree holds the registers back with a delay cell so that the macros can be clocked early, which adds some variation pessimism to paths that do not share it.
- Sign-off's RTL check rests 48 of 30,043 compare points (the channel flags) on 20,000 random cycles, not on a proof. Two mutants survive the bar and change no output (`runs/mutant_survivors.rst`). One is a boundary term in a condition that a boundary never meets, which `make prove-grouper` proves. The other inverts an object number bit at every use inside slice 3, which was shown by reading the RTL and not by a tool.
- The four-state reset check runs on the RTL, where an unknown condition takes the else branch, and on the placed (CI) and routed (`make signoff`) netlists, where the kit's cell models carry unknowns gate by gate. Both cover one reset sequence with one set of traffic.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants; the flow through placement; equivalence of the placed netlist with the RTL; sign-off's early checks; the floorplan and scan check and its self-test; the reset check on the RTL and the placed netlist, and the scan shift, each with its self-test; the grouper boundary proof and its self-test |
| `make signoff` | the whole flow to GDS and the views, the own checks on the routed netlist, then the sign-off command |
| `make views` | GDS, LEF, Liberty for three corners, netlist, SPEF and SDC in `build/hds_top/views` |
| `tests/run_bench.sh [run ...]` | the bench runs in the simulator |

`.ci/run` installs what CI needs and calls `make ci`. On a clean clone of commit dcb3ace, with an empty HOME, it passed in 9.5 minutes. `build/` is a link to a folder outside the checkout, and make rebuilds every result from the committed files. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff` (configured in `signoff/hds_top.toml`, with the locked limits in `signoff/hds_top.limits.toml`) and the four design tools listed in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout and Verilator.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `hds_pkg.sv` with `GROUP_WINDOW` |
| `tb/`, `model/`, `tests/` | the testbench, the reference model, the macro models, and the project's own checks and their inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per stage, the skew schedule plan `skew_schedule.tsv`, settings by stage |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the design tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
