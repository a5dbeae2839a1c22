Release 1.4: 150 MHz
====================

Release 1.4 runs ``clk_core`` at 150 MHz (6.667 ns) with the function, registers, pins, outline, macro places, modes and targets of release 1.3 (specification, Release 1.4: 150 MHz). It is the trunk's one level, ``hds_top_150``, and was signed off in run ``signoff-13`` (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of d2d9f2f into an empty build folder). This record gives the classes that the feasibility timing found, what closed each, the schedule planned against achieved, the figures against release 1.3, the tests of the changes, and what failed or went unchecked.

Feasibility and what closed each class
--------------------------------------

The routed layout of release 1.3 was timed at 6.667 ns before any change (run ``feasibility-1``, record Release 1.3 timed at 150 MHz, :doc:`feasibility_150`). 332 endpoints failed setup in ``func`` at the slow corner, with a worst slack of -0.473 ns, and nothing failed hold. The same timing target was then run on two later layouts: ``feasibility-trial-1``, the RTL of release 1.3 with the schedule, constraints and flow of release 1.4 (commit dea3961, run ``trial-1``, with the flow's own extraction), and ``feasibility-2``, the layout of ``signoff-13`` with sign-off's extraction. The target reads the constraints of release 1.3 with every bound of 8.333 ns at 6.667 ns, which equal those of release 1.4 in ``func``. In ``shift`` they keep the reset bound at 6.667 ns, where release 1.4 follows the scan clock (DR-24), so its shift resets column shows why the bound moved.


The table gives, for each class at the slow corner in ``func``, the failing endpoints over the class's endpoints and the worst setup slack in ns (generated tables: ``feasibility_150_classes.tsv``, ``trial_1_classes.tsv`` and ``release_1_4_classes.tsv``, with the register groups in the ``_groups`` tables). The classes are found by the names of release 1.3, so the channel flag of release 1.4, which ends in the run builder's ``flag5``, is counted under other. Hold passed at both corners in all three runs, with a worst of +0.023, +0.086 and +0.069 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 (``feasibility-1``)
     - RTL of 1.3, flow of 1.4 (``feasibility-trial-1``)
     - release 1.4 (``feasibility-2``)
     - what closed it
   * - crossings
     - 0 of 191, +1.869
     - 0 of 191, +2.921
     - 0 of 191, +2.641
     - bounds follow 6.667 ns
   * - resets
     - 0 of 1,740, +2.590
     - 0 of 1,740, +1.467
     - 0 of 1,755, +2.023
     - bounds follow 6.667 ns in ``func``
   * - ports in
     - 0 of 343, +0.020
     - 0 of 343, +0.379
     - 0 of 343, +0.352
     - setup repair
   * - ports out
     - 12 of 172, -0.192
     - 0 of 172, +0.813
     - 0 of 172, +0.765
     - setup repair of the FIFO read multiplexers
   * - macro inputs
     - 0 of 522, +3.199
     - 0 of 522, +2.458
     - 0 of 522, +2.692
     - none needed
   * - 512-word reads
     - 160 of 192, -0.431
     - 0 of 192, +0.313
     - 0 of 192, +0.305
     - schedule (DR-22)
   * - 256-word reads
     - 0 of 128, +0.457
     - 0 of 128, +0.517
     - 0 of 128, +0.565
     - none needed
   * - channel flag
     - 4 of 140, -0.303
     - 0 of 140, +0.404
     - no endpoint of this name
     - RTL (DR-23); in release 1.4 the flag register is ``u_runb.flag5``: 0.66 ns in, 0.92 ns out
   * - filter stage
     - 42 of 192, -0.473
     - 0 of 192, +0.360
     - 0 of 218, +0.502
     - RTL profile stage (DR-23), synthesis and setup repair
   * - forward sums
     - 30 of 419, -0.208
     - 0 of 464, +0.311
     - 0 of 465, +0.593
     - schedule, +0.4 ns
   * - grouper
     - 43 of 2,102, -0.457
     - 0 of 2,107, +0.388
     - 0 of 2,113, +0.345
     - synthesis at 6.667 ns and setup repair
   * - classifier
     - 18 of 1,058, -0.425
     - 0 of 1,063, +0.363
     - 0 of 1,072, +0.408
     - synthesis at 6.667 ns and setup repair
   * - other
     - 23 of 14,275, -0.223
     - 0 of 14,220, +0.431
     - 0 of 15,660, +0.585
     - synthesis and setup repair

In ``shift``, with the reset bound at 6.667 ns, the reset pins had 0 of 2,042, +0.251 in release 1.3, 63 of 2,042, -0.865 in ``trial-1`` and 200 of 2,057, -0.601 in release 1.4. With the bound at a quarter of the scan period (DR-24), sign-off's ``shift`` setup in ``signoff-13`` is +2.641 ns.

What closed each class:

- 512-word reads: the schedule (DR-22). The macros are clocked 1.0 ns early and their capture registers 0.3 ns late, 1.3 ns apart, where release 1.3 had the macros at -0.8 ns and the capture registers at the median. The feasibility record measured a need of 0.81 to 1.01 ns, or 1.21 ns for three capture registers of channel 3 that release 1.3 had placed 318 to 955 um from their macro.
- Filter stage: the profile stage of DR-23 takes the capture register's late clock out of the path into the filter, and synthesis at 6.667 ns with setup repair made the loop itself faster. The loop from the filter state to itself had -0.37 to -0.43 ns in ``feasibility-1``, +0.44 to +0.69 ns in ``trial-1`` on the RTL of release 1.3, and +0.56 to +0.66 ns in release 1.4: a gain of 0.8 to 1.1 ns, against the 0.5 to 0.6 ns that the feasibility record asked and the 0.9 ns of the plan, with no adder form written by hand. The filter states are scheduled at the offsets that balance their slack in and out on the placed layout (``make loop-slack``).
- Channel flag: the residual and the MAD are registered at E4 and the product and both compares load the run builder's E5 register (DR-23). ``trial-1`` shows that setup repair alone had closed the flag of release 1.3 too (+0.404 ns), so the change buys margin on a path that the plan had counted as the worst of release 1.1, and keeps the filter's E4 registers free of the multiply.
- Forward sums: the schedule, +0.4 ns, as the plan estimated.
- Grouper, classifier, record outputs and the rest: synthesis at 6.667 ns and setup repair. Release 1.3 had been synthesized for 8.333 ns and repaired only as far as that period needed, with 98.6% of its logic at the smallest drive of its function (record of release 1.2), so these paths lost their slack with the period, not by their logic. ``trial-1`` closed every one of them on the RTL of release 1.3 without a change of logic, although the feasibility record had named logic for the grouper and the classifier. The classifier's multiply after the late table capture and the grouper's window compare after the late store capture have their slack in the tables above.
- Resets in ``shift``: the bound follows the scan clock (DR-24). With the later groups and the bound at 6.667 ns, ``trial-1`` would have failed 63 reset pins by up to 0.865 ns in ``shift``; sign-off's ``shift`` setup in ``signoff-13`` is +2.641 ns with the bound at 10 ns.

Each stage was judged before routing. After the tree, the schedule and repair, the placed estimate of ``trial-2`` (the RTL of release 1.4, 9eea89b) gave +0.304 ns of slow-corner setup in ``func``, within the 5% of the period that the plan asks before the first route, and routing changed it by less than 0.02 ns. The global router ended each run with no congestion marker, and the ECO stage on the routed database added 13 single trim buffers on clock nets of schedule groups that routing had moved more than 0.05 ns from plan, and rerouted 2,695 nets (``signoff-13``).

Schedule
--------

Planned against achieved at the slow corner, from ``make check-schedule`` in ``signoff-13`` (``runs/skew_schedule.tsv``), offsets from the median arrival of the unscheduled clk_core registers (2.267 ns). Every group lies within 43 ps of its plan and within 1.2 ns of the median.

.. list-table::
   :header-rows: 1

   * - groups
     - planned ns
     - achieved ns
   * - 2P 512x32 and 1P 512x32 macros (6)
     - -1.0
     - -1.042 to -0.963
   * - their capture registers (6 groups of 32)
     - +0.3
     - +0.273 to +0.313
   * - 2P 256x32 macros (4)
     - -0.5
     - -0.497 to -0.460
   * - filter state, channels 0 to 3
     - +0.3, 0.0, +0.1, +0.15
     - +0.281, -0.030, +0.075, +0.115
   * - forward sums (4)
     - +0.4
     - +0.384 to +0.443

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 120 MHz (``signoff-12``)
     - release 1.4 at 150 MHz (``signoff-13``)
   * - setup, ``func`` / ``shift``, slow
     - +1.193 / +1.917 ns
     - +0.305 / +2.641 ns
   * - hold, fast / slow
     - +0.023 / +0.199 ns
     - +0.069 / +0.237 ns
   * - workload power, typical
     - 51.7 mW
     - 70.8 mW (flip-flops 30.0, clock network 15.3, macros 22.7)
   * - energy of the workload run
     -
     - 8,702 nJ over 122,905 ns
   * - standard cells after finish, spares, fill and taps apart
     - 42,923
     - 46,169
   * - standard-cell area
     - 921,185 um2
     - 986,788 um2
   * - flip-flops
     - 9,302
     - 9,973
   * - hold buffers
     - 0.54% of the standard-cell area
     - 1.30%
   * - clk_core median insertion, skew of unscheduled flops
     - 2.355, 0.227 ns
     - 2.267, 0.250 ns
   * - static IR drop
     - 0.056% (0.67 mV)
     - 0.085% (1.02 mV)
   * - latency to the flag at the run builder
     - 4 cycles
     - 5 cycles

Release 1.3's cells are those of release 1.2 (``runs/census_1_2``), and release 1.4's census is ``runs/census_1_4``. Power rose by 37% for 25% more clock: the clock network from 11.0 to 15.3 mW and the flip-flops from 20.4 to 30.0 mW, with 671 more flip-flops and the schedule's longer branches; the plan had estimated about 65 mW. More of the area sits in hold buffers because later groups add hold on the paths into them.

Tests of the changes
--------------------

- The bench of release 1.3 took one change of stimulus timing (``runs/bench_150.rst``, diff ``runs/bench_150.diff``): run ``apb_reset`` stopped on its own guard at 6.667 ns (run ``s-bench-before``), and run ``discard`` stopped on its own guard once the records left a cycle later. It passes at 6.667 ns and at 8.333 ns on the same RTL (runs ``s-bench``, ``s-bench-8333``, ``s-bench-rtl14``, ``s-bench-rtl14-8333``), no check removed or loosened.
- The extra bench ``tests/forward_tb.sv`` reads a bin at every distance of 1 to 6 cycles from its write-back in flight, with dither across bin edges and reads after sweeps, and catches three faulty copies of the forwarding under ``[[fault]]`` (passed in ``signoff-13``). ``make flag-latency`` checks the flag at the run builder 5 edges after the input register and catches a copy with the flag a cycle late (``runs/forward_bench.rst``).
- The table reset bench times its resets from the core edge that samples the request (``runs/table_reset_150.rst``).
- Mutants: 29 of 30 and 20 of 20 in control logic, coverage 100% of lines and 99.5% of branches (``signoff-13``). The survivor, the profile write enable held at 1, is proved to change no output of the block (``make prove-profile-write``, ``runs/mutant_survivors.rst``), run on the RTL of release 1.4 after ``signoff-13`` and now part of ``make signoff`` and CI.
- The object number proof and the result gate proof ran on the RTL of release 1.4 in ``signoff-13``. The result gate proof's miters gained the discard event and the flag ``DISCARDED`` in their relation, without which the induction on the folded crossing failed.
- ``make reset-compare`` compares the registers' resets with release 1.3 and lists the 743 added and 72 removed register bits by pattern, each added one with its reset kind.

Sign-off
--------

``signoff-13`` ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of d2d9f2f into an empty build folder in 61 minutes, with every own check before and after the command::

    PASS  slack        39 of 39 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 919 s
            note: survivor 18 (all): rtl/hds_channel.sv:312: 'leave3 || ctl.sweep_write' stuck at 1, in the logic of u_ch3.wr_en
    PASS  lvs          12 of 12 items passed, 1054 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  faults       8 of 8 items passed, 286 s
    figures: ... power_mw=70.8 period_ns=6.667 setup_slack_ns=0.30518 hold_slack_ns=0.069023 ...
    SIGNOFF PASS hds_top_150: 30 passed; not applicable: frozen, rebuilt, levels, record

``release-6`` ran ``signoff run signoff/hds_top_150.toml --release --out build/signoff-release`` on the build of ``signoff-13``, with the checkout at 54ca6f0 holding the recorded figures, in 24 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hds_top_150: 31 passed; not applicable: frozen, rebuilt, levels

``drc-extra-6`` ran the kit's extra DRC rules on the GDS of ``signoff-13`` outside ``make signoff``: PASS, 862 rules, no marker, 5,504 s, on the GDS that ``signoff-13`` signed off (the same sha256 before and after; ``extra_drc.rst``). ``ci-6fdb7b7`` ran ``.ci/run`` on a clean clone with an empty HOME and passed in 713 s, and ``ci-01cd1f9`` the same on the release records, alone on the machine, in 672 s.

What failed or went unchecked
-----------------------------

- The first release run (``signoff-13-stop1``, on 58eb714) was stopped by hand during its own checks, when the flow was found to time the fast and typical corners with a later revision of the standard cells' Liberty than sign-off reads. d2d9f2f changed that, and the layout's fast-corner hold went from +0.070 to +0.081 ns in the flow.
- The table reset bench's run ``words`` failed at 6.667 ns on its own stimulus, which the change above mended. The result gate proof's induction failed on the folded crossing until its relation held ``DISCARDED``. The reset comparison of release 1.2 compared with release 1.1 and failed on every new register, and was moved to release 1.3 with the added registers listed. The gating table's self-test asked for the reason of ``u_runb.relative``, whose top bit's enable synthesis folds away.
- The bench's twelve runs take 59 s together against sign-off's 40 s guidance, measured by ``signoff run --only lock,design,bench`` on the checkout of ``release-6`` with nothing else running but one DRC job on one core (run ``bench-alone-1``, 35 s of wall time, load average 1.0 before). In ``signoff-13``, beside the own checks, they took 62 s. No run was shortened.
- The feasibility timing ran with the constraints of release 1.3, whose reset bound in ``shift`` is 6.667 ns, so its ``shift`` resets column is not that of release 1.4.
- The typical corner was not timed by the feasibility target. Sign-off times it.
- Release 1.3's open items on its change in the metal layers alone stand in ``runs/eco2.rst``.

The layout is in the README (``runs/layout.png``, ``make readme-picture`` from the layout of ``signoff-13``).
