Release 1.5: memory built-in self-test
======================================

Release 1.5 adds a memory built-in self-test of the ten SRAM macros: March C- with a solid and a checkerboard background, run at speed on ``clk_core`` through the macros' own test ports and controlled over APB (specification, Release 1.5: memory built-in self-test; interface, Memory self-test). The function, the registers of release 1.4, the pins and their order, the outline, the die, the macro places, the modes, the clock names, 150 MHz, the latency of 5 and both loops are those of release 1.4. It is the trunk's one level, ``hds_top_150``. This record gives the layout's figures against release 1.4, the schedule with the test clock pins, the congestion along the macro pin edges, the test's time, power and IR drop, the tests, the sign-off lines and what failed or went unchecked.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - ``signoff-14-stop1``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 70fd158 into an empty build folder; the flow, the views and the first own checks passed, and the reset comparison stopped the run on 1,172 registers of the self-test that it did not list (12 minutes)
   * - ``signoff-14``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 34663b5, which lists them, into an empty build folder: every own check passed, and the sign-off command failed one check, ``crossings``, on one unlisted crossing (52 minutes)
   * - ``signoff-15``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 6655502, which lists that crossing, into an empty build folder: every own check passed and SIGNOFF PASS, 30 checks; the census step after the command then stopped in the gating table's self-test on 13 registers without a reason, which 23e9f8e gives, and that step then passed on the same build (58 minutes)
   * - ``release-7``
     - ``signoff run signoff/hds_top_150.toml --release --out build/signoff-release`` on the build of ``signoff-15``, the checkout at 5b76fc5 with the recorded figures: SIGNOFF PASS by the release bars, 31 checks, ``lock`` and ``record`` included (16 minutes)
   * - ``drc-extra-7``
     - the kit's extra DRC rules on the GDS of ``signoff-14-stop1``, outside ``make signoff``
   * - ``bist-enable-slack-1``
     - ``scripts/bist_enable_slack.tcl`` on the finished layout of ``signoff-14-stop1``: the data checks on each test enable at the slow corner

The flow is deterministic at a pinned thread count: the finished layout of ``signoff-14-stop1`` gave the same stage figures as the integration build of 56edc56, and ``signoff-14`` wrote the same finished DEF and netlist byte for byte. The two GDS files differ only in the dates that their library and structure records carry: record by record with the dates set aside, their 7,741,292 records are equal.

The self-test's size
--------------------

The self-test adds 1,172 flip-flops: 942 in the sequencer and the ten collars, 57 in each channel tile for the operation stream's and the reply chain's stages, and two in the crossing (``make reset-compare`` lists them with their reset kinds). The plan estimated about 900 flip-flops and 3,500 placed cells. Synthesis gives 41,086 cells against 35,932 for release 1.4 (+5,154), 839,504 um2 of standard cells (+12.8%), and placement 49,110 cells. The finished layout holds 52,729 placed cells against 46,849, so the self-test and the repair around it cost about 5,900 placed cells, 1.7 times the plan's estimate. Its registers are mostly data: each collar holds its pin registers, two delayed copies of the address, pattern and injection bits for its compare, a 32-bit mask and a first address, and each tile stage carries the 30-bit operation and a 32-bit reply word.

The synthesized netlist fills 55.4% of the frozen outline, above the floorplan stage's bound of 54%, which release 1.4 (52.8%) had met. The bound is 57% in the flow and in ``make check-floorplan`` (commit 56edc56); the outline, die and macro places are unchanged.

Stages
------

Figures at the slow corner in ``func`` with OCV and uncertainty unless stated; hold at the fast corner. Placement has ideal clocks and no schedule, so the six 512-word reads fail there as in release 1.4 (-0.816 ns).

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.5 (``signoff-14-stop1``)
   * - placed cells, utilization, setup WNS / TNS
     - 49,110, 61.2%, -0.820 / -180.8 ns
   * - after the tree, the schedule and repair (placement estimate)
     - setup +0.258 ns (first pass +0.317), hold +0.030 ns fast, 593 hold cells
   * - global route
     - no congestion marker, setup +0.224 ns, hold +0.007 ns fast
   * - detailed route
     - setup +0.250 ns, hold -0.002 ns fast, 0 router markers, 0 antenna faults
   * - ECO stage (one round)
     - setup +0.248 ns, hold +0.070 ns fast, 0 slew, capacitance or fanout faults
   * - finished
     - setup +0.248 ns ``func``, +2.146 ns ``shift``; hold +0.068 ns fast, +0.190 ns slow; 52,729 placed cells, 0 markers

The placed estimate after the tree (+0.258 ns) lay within 5% of the period before the first route, and routing moved it by 0.034 ns.

Schedule
--------

Planned against achieved at the slow corner, from ``make check-schedule`` (``runs/skew_schedule.tsv``), offsets from the median arrival of the unscheduled clk_core registers (2.550 ns). Each two-port macro's group holds four clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``, on one net) and the table's two, 56 macro clock pins in all. The check holds every macro clock pin, not only each group's mean, within 100 ps of plan, and every group lies within 44 ps of plan and within 1.2 ns of the median.

.. list-table::
   :header-rows: 1

   * - groups
     - planned ns
     - achieved ns (group mean)
   * - 2P 512x32 and 1P 512x32 macros (6 groups, 22 clock pins)
     - -1.0
     - -1.043 to -0.956
   * - their capture registers (6 groups of 32)
     - +0.3
     - +0.256 to +0.305
   * - 2P 256x32 macros (4 groups, 16 clock pins)
     - -0.5
     - -0.529 to -0.459
   * - filter state, channels 0 to 3
     - +0.3, 0.0, +0.1, +0.15
     - +0.290, +0.038, +0.080, +0.188
   * - forward sums (4)
     - +0.4
     - +0.365 to +0.438

``make check-clock-tree``: median insertion 2.550 ns (release 1.4: 2.267 ns), skew among the unscheduled registers 0.364 ns (0.250 ns). The median rose with the 1,172 added registers and the longer branches to the collars.

Test enable timing
------------------

The test enables have no arc in the Liberty and are timed by data checks against both clock pins of their port (specification, Timing exceptions of release 1.5): setup 1.0 ns, hold 0.4 ns. ``bist-enable-slack-1`` reads the 19 enables on the finished layout at the slow corner:

::

    worst setup +0.311 ns, worst hold +1.199 ns (asked 0.4 ns), worst hold against 0.91 ns +0.689 ns

At the slow corner the inputs' hold reaches 0.91 ns, which the constraints do not ask of the enable; every enable meets it with at least 0.689 ns (``u_ch1.u_prof.u_mem``). The worst setup is that of the profiles of channels 2 and 3 (+0.311 and +0.359 ns), whose enables carry about 3.5 ns of hold delay cells from the repair at the fast corner. Sign-off times the data checks at all three corners in both modes.

Congestion along the macro pin edges
------------------------------------

The global route ended with no congestion marker (stage figure ``congestion_markers 0``). ``make congestion-global-route`` on the placement of ``signoff-14-stop1`` gives the heat map and the use of the tiles within 80 um of each macro's pin edge:

.. list-table::
   :header-rows: 1

   * - macro
     - tiles
     - mean
     - 90th percentile
     - highest
   * - profiles, channels 0 to 3
     - 1,045 to 1,056
     - 60.4 to 62.2%
     - 73.3 to 73.5%
     - 90.0 to 96.7%
   * - run store
     - 1,056
     - 58.1%
     - 73.5%
     - 100.0%
   * - object slices 0 to 3
     - 1,067 to 1,078
     - 58.9 to 65.7%
     - 83.3 to 90.0%
     - 100.0%
   * - response table
     - 638
     - 67.3%
     - 79.4%
     - 93.3%

The layers' use after global routing: Metal2 44.7%, Metal3 44.9%, Metal4 15.0%, Metal5 21.0%, no overflow on any layer. The slices' pin edges are the busiest: there the collars' pin registers, the slices' own input registers and the stream stage share the band, and single tiles reach full use without overflow. Detailed routing ended with no marker.

Tests
-----

- The main bench's twelve runs gained the self-test (``runs/bench_1_5.diff``, 588 lines added and 3 removed against the bench of release 1.4; the three removed lines are the idle port's drive, which drives as before unless a run sets ``idle_sets``, and then presents sets without a strobe during the test): all ten macros passing at the end of run ``workload``; injection on each macro at two addresses with each mask and first address read back; ``START`` refused while processing and while a record waits at each port; a table access during the test; sets presented during the test and ignored; a core reset and an APB reset each alone in mid-test, with an access in the first cycle after each; a status read in the first cycle after the test ends; and processing after the test's sweep with the table reloaded. The bench and model were written from the specification, not by the RTL's author.
- The bench and model of release 1.4, unchanged (``tests/release_1_4``, compared with commit 899b3e5 by ``make bench-1-4-copies``), pass their twelve runs on the RTL of release 1.5 (``make bench-1-4``, with a self-test on a faulty copy).
- ``make mbist-faults`` runs the self-test against faulty copies of the macro models (``tests/cases/faulty_macros``): a stuck-at cell in profile 2, a stuck-at cell at the top address of slice 0's 256 words, a transition fault in the table, a coupling fault between two words of the run store, an address decoder fault in slice 2 and a bad bit line on profile 0's read port, each found and reported with its macro, first address and failing bit, and a run without a fault that reports none.
- The four-state reset check covers every test enable and the collars' access enables, on the RTL and the finished netlist: ``BIST enable pins of 10 macros low from clk_core edge 5 on, 1590908 pin checks`` in ``signoff-14-stop1``, with self-tests on faulty RTL and netlist copies (``make xcheck-bist-selftest``, ``make xcheck-netlist-bist-selftest``). ``make quiet-cycles-selftest`` sees the wrappers' quiet-cycle assertion fire on a faulty copy.
- Scan shift through all eight chains of the finished netlist: seven of 1,537 or 1,536 clk_core flip-flops and one of 387 clk_apb flip-flops, 3,202 bits through each.
- The finished netlist is equivalent to the placed one at 60,052 compare points (``make equivalence-final``).

Mutants and coverage at ``hds_top_150`` with the main bench alone, in ``signoff-14`` and again in ``signoff-15``: 29 of 30 mutants (96.7%) and 20 of 20 in control logic (100%) caught; lines 99.9% (1,276 of 1,277; not ``rtl/hds_bist.sv:170``, the sequencer's default phase) and branches 99.6% (491 of 493). The one survivor (survivor 22, ``rtl/hds_channel.sv:347``, ``'leave3 || ctl.sweep_write'`` stuck at 1 in the logic of ``u_ch3.wr_en``) is the survivor of release 1.4 (survivor 18 there, at line 312 before the self-test moved it), which ``make prove-profile-write`` proves to change no output of the block; the proof was adapted to the RTL of release 1.5 and passed in ``signoff-14`` (``runs/mutant_survivors.rst``).

Power and IR drop at the test's activity
----------------------------------------

``make signoff-bist-power`` runs sign-off's own power and IR checks on the finished layout with the configuration variable ``window`` set to ``bist``: the activity is the bench's ``workload`` run between its FIGURE lines ``bist_start_ns`` and ``bist_end_ns`` (139,822 to 207,672 ns), the clean march at the end of that run. Run ``bist-power-1``, on the build of ``signoff-14``:

::

    PASS  power        4 of 4 items passed, 213 s
            note: activity is counted from 139822 to 207672 ns of the run's 219929
    PASS  ir           2 of 2 items passed, 329 s
            note: static, with ideal supplies: VDD over its 51 pin shapes on TopMetal1; VSS over its 51 pin shapes on TopMetal1
    figures: power_mw=99.996

.. list-table::
   :header-rows: 1

   * - figure
     - workload (``signoff-14``)
     - self-test (``bist-power-1``)
   * - total at the typical corner
     - 72.5 mW
     - 100.0 mW
   * - macros
     - 22.7 mW
     - 25.1 mW
   * - flip-flops (sequential)
     - 31.0 mW
     - 47.3 mW
   * - clock network
     - 16.1 mW
     - 20.6 mW
   * - static IR drop, VDD / VSS
     - 0.078% / 0.077% (0.93 mV)
     - 0.095% (1.14 mV) / 0.082% (0.98 mV)

The test costs 6,785 nJ over its 67,850 ns. All ten macros work in every cycle of it, and the collars, the stream and the replies toggle in every cycle, so the flip-flops and the clock network take most of the rise. The drop stays far below the 3% per rail of the requirements; its worst VDD point lies at (540, 269) um, in the south-west of the strip.

Figures against release 1.4
---------------------------

From ``signoff-14`` (sign-off's figures and ``make census`` on its build, ``runs/census_1_5``) against ``signoff-13`` (``runs/census_1_4``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``signoff-13``)
     - release 1.5 (``signoff-14``)
   * - setup, ``func`` / ``shift``, slow, sign-off
     - +0.305 / +2.641 ns
     - +0.246 ns ``func``; flow +2.146 ns ``shift``
   * - hold, worst of all corners, sign-off
     - +0.069 ns
     - +0.043 ns
   * - cells after synthesis
     - 35,932
     - 41,086
   * - standard cells after finish, spares, fill and taps apart
     - 46,169
     - 52,049
   * - standard-cell area
     - 986,788 um2
     - 1,108,868 um2 (+12.4%)
   * - flip-flops
     - 9,973
     - 11,145 (+1,172)
   * - hold buffers (``make check-hold-buffers``)
     - 1.30% of the standard-cell area
     - 1.32%
   * - clk_core median insertion, skew of unscheduled flops
     - 2.267, 0.250 ns
     - 2.550, 0.364 ns
   * - workload power, typical
     - 70.8 mW (flip-flops 30.0, clock network 15.3, macros 22.7)
     - 72.5 mW (flip-flops 31.0, clock network 16.1, macros 22.7)
   * - placed cells
     - 46,849
     - 52,729

The self-test's logic is clock-gated while no test runs, so the workload, which runs no test until its end, costs 1.7 mW more than in release 1.4, in the added flip-flops' clock pins and the clock network, and its power window ends before the test starts.

Sign-off
--------

``signoff-14`` ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 34663b5 into an empty build folder in 52 minutes. Every own check passed before the command, and the command failed one check::

    PASS  bench        16 of 16 items passed, 42 s
            note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
    FAIL  crossings    5 of 6 items passed, 96 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cdc.acc_refused (clk_core) to u_cdc.acc_err (clk_apb).
    PASS  slack        39 of 39 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 708 s
            note: survivor 22 (all): rtl/hds_channel.sv:347: 'leave3 || ctl.sweep_write' stuck at 1, in the logic of u_ch3.wr_en
    PASS  faults       8 of 8 items passed, 217 s
    figures: ... power_mw=72.529 period_ns=6.667 setup_slack_ns=0.24591 hold_slack_ns=0.04267 ...
    SIGNOFF FAIL hds_top_150 (not signed off): 29 passed; failed: crossings; not applicable: frozen, rebuilt, levels, record

``u_cdc.acc_refused`` is the refusal of an access, a refused table access or a refused self-test start, new in release 1.5. It loads in the core at the edge that raises the access acknowledge and is read on the APB side only with the synchronized acknowledge, as the read word ``u_cdc.hold`` is. Commit 6655502 lists it with the held words of the handshake. ``signoff-15`` ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 6655502 into an empty build folder in 58 minutes. Its finished DEF equals that of ``signoff-14`` byte for byte, and every own check passed before the command::

    PASS  bench        16 of 16 items passed, 48 s
            note: the runs took 78 s in all; over 40 s makes gatesim and mutants slow
    PASS  crossings    6 of 6 items passed, 111 s
    PASS  slack        39 of 39 items passed, 130 s
    PASS  power        4 of 4 items passed, 608 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  mutants      2 of 2 items passed, 781 s
            note: survivor 22 (all): rtl/hds_channel.sv:347: 'leave3 || ctl.sweep_write' stuck at 1, in the logic of u_ch3.wr_en
    PASS  lvs          12 of 12 items passed, 786 s
    PASS  drc          3 of 3 items passed, 817 s
    PASS  faults       8 of 8 items passed, 220 s
    figures: ... power_mw=72.529 period_ns=6.667 setup_slack_ns=0.24591 hold_slack_ns=0.04267 ...
    SIGNOFF PASS hds_top_150: 30 passed; not applicable: frozen, rebuilt, levels, record

After the command, ``make signoff`` runs the census and its self-tests. The gating table's self-test stopped there: the census of release 1.5 finds 13 registers that load at a low duty through a multiplexer, or whose select it cannot isolate, with no reason given for keeping their clock (the sequencer's control and result-read registers, which run outside its march clock gate, the access refusal and the start request, and two registers of release 1.4 whose select the census reads otherwise in the new netlist). Commit 23e9f8e gives their reasons in ``doc/ungated_groups.tsv``; ``make census-selftest gating-table-selftest`` then passed on the build of ``signoff-15``, and ``make gating-table`` wrote ``doc/clock_gating.rst`` from it. The whole ``make signoff`` was not run again after that commit.

``release-7`` ran ``signoff run signoff/hds_top_150.toml --release --out build/signoff-release`` on the build of ``signoff-15``, with the checkout at 5b76fc5 holding the recorded figures, in 16 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 35 s
            note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hds_top_150: 31 passed; not applicable: frozen, rebuilt, levels

``drc-extra-7`` ran the kit's extra DRC rules on the same layout outside ``make signoff``: PASS, 862 rules, no marker (``extra_drc.rst``). ``ci-5b76fc5`` ran ``.ci/run`` on a clean clone of 5b76fc5 with an empty HOME, alone on the machine, and passed in 849 s.

What failed or went unchecked
-----------------------------

- ``make signoff`` stopped three times before it ended clean in its sign-off: on the reset comparison, on the crossing check, and after SIGNOFF PASS on the gating table's self-test (above). Each check found registers of the self-test that the project's lists did not yet name; none changed the layout.
- The first release run, ``signoff-14-stop1``, stopped in the reset comparison, which lists every register that a release adds: the self-test's 1,172 registers were not listed. The integration checks before it had not run that target. Commit 34663b5 lists them by name with their reset kinds; the enable registers' synchronous macro reset is folded into their data input by synthesis, so the comparison sees no reset cell on them, and the four-state reset check is what holds them low.
- The floorplan stage's bound of 54% was raised to 57% (above).
- The bench's twelve runs took 62 s in ``signoff-14``, 78 s in ``signoff-15`` and 64 s in ``release-7``, each beside other work, against sign-off's guidance of 40 s; they were not timed alone for release 1.5. Release 1.4's took 59 s alone.
- The hold of the test enables was first asked as 0.95 ns at every corner, the slow Liberty's largest input hold; the hold repair then put 3.7 ns of delay cells on the table's enable and left its setup at +0.015 ns. The check asks 0.4 ns, the fast Liberty's largest (0.36 ns); at the slow corner the enables meet 0.91 ns with +0.689 ns to spare (above), which no constraint holds.
- Three or four gcell edges on Metal5, where the stream and the replies cross the channel tiles beside a TopMetal1 strap, stayed one track over after global routing with 0.15 of Metal5's tracks held back. The flow holds back 0.05 (commit c38a28f); a trial with more Metal3 tracks did not help and was dropped.
- The self-test is larger than the plan's estimate (above), and the placed cell count is further from the estimate of 31,000 than release 1.4's.
- The wrappers' quiet-cycle assertions have no labels, so the exceptions table cites the constraints' reason for the data checks.
- The test covers what the specification lists and no more: not both ports of a two-port macro at once, not the unused read path of port B or write path of port A, not retention, not the write bit masks, and not the functional address, data and enable pins of the macros or the logic in front of them.
