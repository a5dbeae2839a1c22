Release notes
=============

Every release of ``hds_top`` is a signed-off layout that can be rebuilt from a checkout of one commit by ``make signoff`` into an empty build folder. The README lists that commit for each release. The sections below give what each release changed, the runs that decided it and what it left open. An open item marked (trunk) still stands on the trunk. Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated.

Release 1.0
-----------

Release 1.0 is the block as first signed off (``runs/release_1_0.rst``), built as level ``hds_top`` with ``clk_core`` at 120 MHz. Sign-off ran on 2d89dc6. At b43dc46 ``make signoff`` builds release 1.0 (level ``hds_top``), then the ECO on its routed database and sign-off of release 1.1 (level ``hds_top_eco1``), with no lock folder beside the checkout (run ``signoff-10``).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``signoff-8``
     - ``make signoff`` on a clean checkout of 2d89dc6 into an empty build folder
     - PASS, ``record`` passed against ``signoff-7``
   * - ``release-2``
     - ``--release`` on the build of ``signoff-8``
     - PASS
   * - ``drc-extra-2``
     - the kit's extra DRC rules on the GDS of ``signoff-7`` (the same DEF as ``signoff-8``), outside ``make signoff``
     - PASS, 862 rules, no marker
   * - ``signoff-10``
     - ``make signoff`` on a clean checkout of b43dc46 with no lock folder beside it, levels ``hds_top`` and ``hds_top_eco1``
     - PASS on both levels, figures as ``signoff-8`` and ``signoff-9``

Open items:

- Sign-off leaves the kit's extra DRC rules out at this size (``[decks] extra_rules = false``, as at a release). They were run once, outside ``make signoff``, on each release's layout: 0 markers over 862 rules on releases 1.0 to 1.3 (``drc-extra-2`` to ``drc-extra-5``), and 0 markers over 862 rules in 1.5 hours (``drc-extra-6``) on release 1.4, and 0 markers in 3,093 s (``drc-extra-7``) on release 1.5 (``runs/extra_drc.rst``). (trunk)
- The block carries filler cells but no metal fill, and sign-off's density rules were not run (``[decks] density`` is off). Metal fill and the density check are left to the chip. (trunk)
- IR drop is measured with every TopMetal1 pin of the block as an ideal source. The chip's TopMetal2 feed sets the real figure. (trunk)
- Sign-off's RTL check rests 48 of 33,031 compare points (the classifier's partial products ``u_class.part_hi``) on 20,000 random cycles, not on a proof. The delivered netlist is proven gate for gate against the placed one (``make equivalence-final``), and the placed one against the RTL (``make equivalence``). (trunk)
- No check here measures crosstalk or electromigration on the clock trunk, and sign-off's routing check holds the trunk's nets to the layer spacing, not to their double spacing. (trunk)
- The tree holds the registers back with delay cells so that the macros can be clocked early, which adds some variation pessimism to paths that do not share them. (trunk)
- The four-state reset check runs on the RTL, where an unknown condition takes the else branch, and on the placed (CI) and routed (``make signoff``) netlists, where the kit's cell models carry unknowns gate by gate. Both cover one reset sequence with one set of traffic. (trunk)
- The grouper took 1.5 cycles for a run without merges and m + 2 cycles for one with m merges, which leaves 25% margin against runs that end every second cycle, but a run that met a full window of previous runs took four cycles, so such runs at their densest spacing overflowed the run FIFO at GROUP_WINDOW 2 and 3. Release 1.7 mends it (Release 1.7 below). A track boundary lost to a full run FIFO joins two tracks, and grouping in the next track then degrades, as the specification states. (trunk)
- The profile write-backs in flight are forwarded by address alone, without valid bits. This is correct because the clear sweep after every reset fills the three write registers. The filter state is forwarded only on a real leave. (trunk)

Release 1.1
-----------

Release 1.1 added the registers ``MINRES0`` .. ``MINRES3`` (``runs/eco1.rst``) by an engineering change order on the routed database of release 1.0, built as level ``hds_top_eco1``. Sign-off ran on 8bbfe47, and ``release-3`` ran on bb04cc0, which adds records only. b43dc46 is the last commit that rebuilds it, after release 1.0, by ``make signoff`` (run ``signoff-10`` above).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``signoff-9``
     - ``make signoff`` with ``--record`` on a clean checkout of 8bbfe47 into an empty build folder, levels ``hds_top`` and ``hds_top_eco1``
     - PASS on both levels, figures of ``hds_top`` as ``signoff-8``, ``frozen`` and ``goals`` passed on ``hds_top_eco1`` and its figures recorded
   * - ``release-3``
     - ``--release`` on the build of ``signoff-9``, level ``hds_top_eco1``, the checkout at bb04cc0
     - PASS, ``lock`` and ``record`` included
   * - ``drc-extra-3``
     - the kit's extra DRC rules on the GDS of ``signoff-9``, level ``hds_top_eco1``
     - PASS

Open items:

- The bench's run ``minres`` cannot show the capture hazard that the transfer word prevents, since RTL simulation has no delays. The bench's ``config`` run draws noise that can, with other seeds, make a small object on a response table entry that the run does not load. The committed seed does not. (trunk)
- The released flows of 1.0 and 1.1 (b43dc46) keep a global-route overflow stop that could not fire. The trunk's stage counts the router's congestion markers and its self-test shows it stopping.

Release 1.2
-----------

Release 1.2 took back area and power and added spare cells (``runs/recovery.rst``), as a full build of level ``hds_top`` with ``clk_core`` at 120 MHz. Sign-off ran on c6826c6, and the release was rebuilt in ``signoff-12``. At 2e2d46d ``make signoff`` builds and signs off release 1.2 (level ``hds_top``) and then the ECO of release 1.3.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``signoff-11``
     - ``make signoff`` with ``--record`` on a clean checkout of c6826c6 into an empty build folder
     - PASS, 30 checks passed, ``goals`` and the faults included
   * - ``release-4``
     - ``--release`` on the build of ``signoff-11``
     - SIGNOFF PASS by the release bars, 31 checks passed, ``lock`` and ``record`` included, nothing open
   * - ``drc-extra-4``
     - the kit's extra DRC rules on the GDS of ``signoff-11``
     - PASS, 862 rules, no marker (1.8 hours)
   * - ``spare-allow-1``
     - a trial build of release 1.2 with a copy of the configuration that allows ``constant_output`` on ``spare*``, ``--only structure``
     - FAIL, the entry matches no finding

Open items:

- The spare clusters take 1.05% of the standard-cell area, not the plan's 2%: 40 clusters of the planned contents take 10,451 um2, and 2% would need about 75 clusters. The planned count and contents were kept, since two rows of 40 bring every flip-flop within 200 um of one (worst 175.1 um in ``signoff-13``). (trunk)
- The spare cells are not listed by name in the sign-off configuration. Sign-off's structure check finds nothing on them, and an ``[[allow]]`` entry for ``spare*`` fails its ``listed`` item because it matches no finding (run ``spare-allow-1``, ``runs/recovery.rst``). ``make check-spares`` holds them instead. (trunk)
- Registers of one or two flip-flops keep their load multiplexers although they load in under a tenth of the cycles, because a gate cell is larger than two multiplexers (``doc/clock_gating.rst``). The census finds a register's load enable from the netlist's structure and finds none for 29 groups of 244 flip-flops. Their reasons come from the RTL. (trunk)
- The interface document says that the acknowledge decides when the APB side sees it and the core's reset state in the same clk_apb cycle. That case cannot occur, since a core reset clears the acknowledge and the core's up state together, so no test shows it. (trunk)
- The object number proof turns the clock gate into a load enable (``formalff -declockgate``) to stay a one-clock proof, and the result gate proof rests on k-induction alone. The gate's glitch behaviour is outside both proofs. (trunk)

Release 1.3
-----------

Release 1.3 added discard marking by a change in the metal layers alone (``runs/eco2.rst``), on the routed database of release 1.2, as level ``hds_top_eco2``. Sign-off ran on the release commit 5004ae3, and commits b576650 to 2e2d46d after it change documents and records alone. At 2e2d46d ``make signoff`` builds release 1.2 and then release 1.3 (level ``hds_top_eco2``, after 1.2).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``signoff-12``
     - ``make signoff`` with ``--record`` on a clean checkout of 5004ae3 into an empty build folder, releases 1.2 and 1.3
     - SIGNOFF PASS at both levels, ``hds_top`` 30 checks and ``hds_top_eco2`` 31 checks, none pending, every own check of both levels passed (96 minutes)
   * - ``release-5``
     - ``--release`` on the build of ``signoff-12``, level ``hds_top_eco2``, the checkout at b576650
     - SIGNOFF PASS by the release bars, 32 checks passed, ``lock`` and ``record`` included, nothing open
   * - ``drc-extra-5``
     - the kit's extra DRC rules on the ECO GDS of ``signoff-12``
     - PASS, 862 rules, no marker (5,927 s)

Open items:

- A core reset of ``DISCARDED`` cannot be seen at the ports. The clear sweep after every reset clears it before a status read can reach it, so a copy without that reset passes the run ``discard``. Sign-off's ``equiv`` and ``rtl`` checks hold the register's reset to the RTL's. (trunk)
- The open items of release 1.3's change in the metal layers alone (masks, cuts, the ECO level's bench) stand in ``runs/eco2.rst``. That change is now part of the full-layer release 1.4.

Release 1.4
-----------

Release 1.4 runs ``clk_core`` at 150 MHz (specification, Release 1.4: 150 MHz). From de6d97d on, the trunk holds release 1.3 folded into ``rtl/``, ``tb/`` and ``model/`` and builds one level, ``hds_top_150``, which is release 1.4 up to 899b3e5. Sign-off ran on d2d9f2f. The commits from d2d9f2f to 899b3e5 add records and documents, and the proof that the one surviving mutant changes no output (``tests/formal/profile_write*``, its fault patch and its make targets in ``make ci`` and ``make signoff``), none of which is an input of the layout.

The routed layout of release 1.3 was first timed at 6.667 ns (``runs/feasibility_150.rst``). 332 endpoints failed setup by up to 0.473 ns, in the 512-word reads, the filter stage, the grouper, the classifier, the forward sums, the channel flag, the record outputs and a few others. Each class was closed at its cause (``runs/release_1_4.rst``):

- Skew schedule (DR-22): the six 512-word macros at -1.0 ns and their capture registers as late groups at +0.3 ns, 1.3 ns apart. The slices are at -0.5 ns, the filter states at the offsets that balance them on the placed layout and the forward sums at +0.4 ns. Each reason in ``flow/skew_schedule.tsv`` states the derate and tolerances that it covers.
- RTL (DR-23): a profile stage between the capture register and the filter, so the latency is 5 of 5 and the forwarding of write-backs in flight covers distances 1 to 4. The residual and the MAD are registered at E4, with the flag's product and compares in the transport stage to the run builder's E5 register.
- Synthesis and flow: synthesis at 6.667 ns, and setup repair in two passes with a 0.2 ns margin in place of the area sizing pass of release 1.2. The grouper, the classifier, the record outputs and the filter loop closed this way without a change of logic. The RTL of release 1.3 with the new schedule and flow met timing before any RTL change (run ``trial-1``).
- Constraints (DR-24): in ``shift`` the reset pins' bound follows the scan clock, a quarter of its period, as the scan ports' budget does. The functional bounds follow 6.667 ns.
- Flow: the fast and typical corners take the standard cells' Liberty that sign-off reads.
- Bench: the stimulus of the bench of release 1.3 waits on events instead of a count of the other clock's cycles (``runs/bench_150.rst``, with its diff against the bench of 1.3 in ``runs/bench_150.diff``). This and a wider window of clear sweep offsets in run ``discard`` are its only changes, and it passes at 6.667 ns and at 8.333 ns. The table reset bench times its resets from the core's sampling edge (``runs/table_reset_150.rst``).
- New tests: the extra bench ``tests/forward_tb.sv`` reads a bin at every distance from its write-back in flight and dithers across bin edges, with three faulty copies under ``[[fault]]``. ``make flag-latency`` checks the flag 5 edges after the input register (``runs/forward_bench.rst``).

The figures of release 1.4 come from the sign-off run ``signoff-13`` of commit d2d9f2f, with ``clk_core`` at 6.667 ns.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.4 (``signoff-13``)
     - source
   * - setup, clk_core and clk_apb, func
     - >= 0
     - +0.305 ns
     - sign-off ``slack``
   * - setup, shift
     - >= 0
     - +2.641 ns
     - sign-off ``slack``
   * - hold, both modes, slow and fast
     - >= 0
     - +0.069 ns (fast), +0.237 ns (slow)
     - sign-off ``slack``
   * - clk_core median insertion delay
     - <= 3.0 ns
     - 2.267 ns
     - ``make check-clock-tree``
   * - skew among unscheduled clk_core flops
     - <= 0.6 ns
     - 0.250 ns
     - the same
   * - scheduled offsets
     - within 1.2 ns of the median, within 100 ps of plan
     - every one of 24 groups within 43 ps of plan
     - ``make check-schedule``
   * - hold buffers
     - < 8% of standard-cell area
     - 1.30%
     - ``make check-hold-buffers``
   * - static IR drop per rail, workload
     - < 3%
     - 0.085% (1.02 mV)
     - sign-off ``ir``
   * - die area
     - <= 3,789,043 um2
     - 3,789,042 um2
     - sign-off ``goals``
   * - sustained rate
     - >= 1.0 sets per cycle
     - 1.0000
     - bench ``workload``
   * - latency, input register to the flag at the run builder
     - <= 5 cycles
     - 5
     - ``make flag-latency``
   * - DRC, LVS
     - no marker
     - 0, pass (extra rules: 0 in ``drc-extra-6``)
     - sign-off ``drc``, ``lvs``
   * - workload power (no limit)
     -
     - 70.8 mW
     - sign-off ``power``, typical corner
   * - pins, pin order, outline, macro places
     - those of release 1.1
     - unchanged
     - ``make pin-table-unchanged``, ``make check-floorplan``
   * - placed cells (estimate)
     - about 31,000
     - 46,849 placed at GROUP_WINDOW 2
     - flow, sign-off ``placement``

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``feasibility-1``
     - the routed layout of release 1.3 timed at 6.667 ns in both modes at the slow and fast corners (``make feasibility``)
     - 332 endpoints fail setup in ``func``, worst -0.473 ns; none in ``shift`` or at hold
   * - ``trial-1``
     - the RTL of release 1.3 with the schedule, constraints and flow of release 1.4 (dea3961), to GDS, and sign-off's timing checks
     - +0.315 ns setup, +0.086 ns hold, every timing check passed
   * - ``signoff-13``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of d2d9f2f into an empty build folder, every own check included (61 minutes)
     - SIGNOFF PASS, 30 checks passed, none pending, the eight faults included; every own check passed; figures recorded in ``runs/signoff.csv``
   * - ``release-6``
     - ``signoff run signoff/hds_top_150.toml --release --out build/signoff-release`` on the build of ``signoff-13``, the checkout at 54ca6f0 with the recorded figures
     - SIGNOFF PASS by the release bars, 31 checks passed, ``lock`` and ``record`` included, nothing open (24 minutes)
   * - ``drc-extra-6``
     - the kit's extra DRC rules on the GDS of ``signoff-13``, outside ``make signoff``
     - PASS, 862 rules, no marker (1.5 hours), on the GDS that ``signoff-13`` signed off (same sha256 before and after)
   * - ``bench-alone-1``
     - ``signoff run --only lock,design,bench`` at 54ca6f0, alone but for one DRC job on one core
     - PASS, 12 runs, 59 s of runs, 35 s of wall time
   * - ``ci-6fdb7b7``
     - ``.ci/run`` on a clean clone of 6fdb7b7 with an empty HOME, beside the last 4 minutes of ``drc-extra-6`` on one core
     - passed in 11.9 minutes (713 s), with the parts of ``make ci`` run three at a time
   * - ``ci-01cd1f9``
     - the same on a clean clone of 01cd1f9, the records of release 1.4, alone on the machine
     - passed in 11.2 minutes (672 s)

Release 1.4 passed sign-off with nothing pending in ``signoff-13`` (30 checks, the eight faults included) and by the release bars in ``release-6`` (31 checks, ``lock`` and ``record`` included), with every own check, and met every target of the requirements at 150 MHz with the pins, pin order, outline, die and macro places of release 1.1. Every timing exception has a written reason in the specification, and the reset pins' exceptions are backed by testbench assertions (``make report-exceptions``). The survivor of its mutants, the profile write enable held at 1, is proved to change no output of the block (``make prove-profile-write``, ``runs/mutant_survivors.rst``). Mutant 91 of release 1.2, which sign-off sets aside, is proved to change no APB reply (``make prove-result-gate``), and the object number proof runs on the trunk's RTL (``make prove-object-id``). Releases 1.0 to 1.3 passed sign-off in their runs above.

Open items:

- The placed cell count is well above the plan's estimate of 31,000 at every window size (``runs/group_window.rst`` and the specification). The window is set to 2, the nearest value. Release 1.4 places 46,849 cells, 3,246 more than release 1.3, from the profile stage, the flag's registers and setup repair at 6.667 ns. (trunk)
- The feasibility record chose a change of logic for the grouper, the classifier and the filter loop, with the loop to become about 0.5 to 0.6 ns faster (the plan had 0.9 ns). Synthesis at 6.667 ns and setup repair closed all three on the RTL of release 1.3 (``trial-1``), so their logic was not rewritten. The filter's path in gained the profile stage of DR-23. Their slack in ``signoff-13`` is in ``runs/release_1_4.rst``, and the worst endpoint of the block is a 512-word read into its late capture register, which the schedule sets.
- Power rose from 51.7 mW at 120 MHz to 70.8 mW at 150 MHz, above the plan's estimate of about 65 mW, mostly in the clock network and the flip-flops (``runs/census_1_4``). No limit applies.
- The flag latency can only be seen inside the block, so ``make flag-latency`` is an own test with a hierarchical probe of ``u_runb.flag5``, outside sign-off's bench. The forward bench catches a wrong order of the write registers only in its run ``dither``, and the write registers' start values only in sign-off's gate-level runs from random starts. (trunk)
- The table reset bench times its resets from the core edge that samples the access request, and assumes that the request rises on the third clk_apb edge after PSEL (``runs/table_reset_150.rst``). (trunk)
- Release 1.4 was rebuilt once from 899b3e5 after the trunk had moved on (run ``rebuild-1-4``): ``make signoff`` on a clean clone into an empty build folder passed every own check and gave SIGNOFF PASS with 30 checks, ``record`` among them, so its main figures lie within 2% of those of ``signoff-13`` (setup +0.305 ns, hold +0.069 ns, 70.8 mW). No lock folder stood beside that clone, because the lock now holds the files of release 1.5, so ``lock`` was not applicable there.

Release 1.5
-----------

Release 1.5 adds a memory built-in self-test of the ten SRAM macros (specification, Release 1.5: memory built-in self-test; interface, Memory self-test; integration notes, production test sequence), so that production test reaches the 1.218 mm2 of SRAM that release 1.4 left outside the scan chains with its test pins tied off. It is a full-layer revision of release 1.4, built on the trunk after 899b3e5 as level ``hds_top_150``. Sign-off ran on 6655502, with its records in 5b76fc5. Its figures are those of level ``hds_top_150`` in the README's targets.

- Function: March C- over 512 addresses with a solid and a checkerboard background, one operation a cycle to all ten macros at once, reads on port A and writes on port B of the two-port macros and the table on its one port, compared after the capture register beside each macro's outputs. Each macro's collar keeps a sticky 32-bit failing-bit mask and the first failing address. ``BIST_CTRL``, ``BIST_STATUS``, ``BIST_MASK0..9`` and ``BIST_ADDR0..9`` start it, inject a fail from ``INJECT_ADDR`` on and read the results. A test takes 10,248 clk_core cycles from ``START`` to ``BUSY`` low, 68.3 us at 6.667 ns, and the host then reloads the response table.
- RTL: the sequencer ``u_bist`` in the centre column and a collar beside each wrapper (``u_ch0.u_prof_bist`` .. ``u_class.u_tbl_bist``). The stream and the replies take a register stage in each channel tile. The test enables' registers have no clock gate and take the macro reset, the access enables at its first edge and the test enable one edge later (DR-25). Every functional access enable is held low from the cycle before the test enable rises to the cycle after it falls, and each wrapper asserts it, off under ``scan_en`` (DR-28, DR-29).
- Constraints and flow: the test clock pins hang on their macro's early branch, so the schedule holds 56 macro clock pins. The test enables, which have no Liberty arc, are timed by data checks against both clock pins of their port in both modes (specification, Timing exceptions of release 1.5). The collars and the sequencer are placed by region and checked by query (``make check-floorplan``). The floorplan's utilization bound rose from 54% to 57% of the unchanged outline, and Metal5 keeps 0.05 of its tracks back in place of 0.15.
- Tests: the main bench's twelve runs gained the test (``runs/bench_1_5.diff``). The bench and model of release 1.4 pass unchanged on the new RTL (``make bench-1-4``). ``make mbist-faults`` finds six kinds of fault in faulty macro models with the right macro, address and bit. The four-state reset check covers every test enable on the RTL and the netlists, the wrapper assertion fires on a faulty copy (``make quiet-cycles-selftest``), and the scan shift passes through the eight chains with the 1,172 new flip-flops in them.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``signoff-14-stop1``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 70fd158 into an empty build folder
     - stopped in ``make reset-compare``, which did not list the self-test's 1,172 registers (12 minutes); the flow, views and the own checks before it passed
   * - ``drc-extra-7``
     - the kit's extra DRC rules on the GDS of ``signoff-14-stop1``, outside ``make signoff``
     - PASS, no marker (3,093 s); the GDS of ``signoff-14`` differs from it only in the dates of its records
   * - ``bist-enable-slack-1``
     - ``scripts/bist_enable_slack.tcl`` on the finished layout of ``signoff-14-stop1``
     - report of the 19 test enables' data checks at the slow corner: worst setup +0.311 ns, worst hold +1.199 ns (asked 0.4 ns), +0.689 ns against 0.91 ns
   * - ``signoff-14``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 34663b5 into an empty build folder
     - every own check passed; SIGNOFF FAIL on ``crossings`` alone (29 passed): ``u_cdc.acc_refused`` to ``u_cdc.acc_err``, the new refusal bit of the access handshake, had no ``[[crossing]]`` entry (52 minutes)
   * - ``bist-power-1``
     - ``make signoff-bist-power`` on the build of ``signoff-14``: sign-off's power and IR checks at the self-test's activity
     - PASS: 100.0 mW typical, static drop 0.095% (VDD) and 0.082% (VSS) against 3%
   * - ``signoff-15``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 6655502, which lists that crossing, into an empty build folder
     - SIGNOFF PASS, 30 checks, none pending, the eight faults included; every own check passed before the command; the census step after it then stopped in the gating table's self-test on 13 registers without a reason, which 23e9f8e gives, and that step passed on the same build (58 minutes)
   * - ``ci-5b76fc5``
     - ``.ci/run`` on a clean clone of 5b76fc5 with an empty HOME, alone on the machine
     - passed in 14.2 minutes (849 s)
   * - ``release-7``
     - ``signoff run signoff/hds_top_150.toml --release --out build/signoff-release`` on the build of ``signoff-15``, the checkout at 5b76fc5 with the recorded figures
     - SIGNOFF PASS by the release bars, 31 checks passed, ``lock`` and ``record`` included, nothing open (16 minutes)

Release 1.5 passes sign-off with nothing pending in ``signoff-15`` (30 checks, the eight faults included, every own check before the command) and by the release bars in ``release-7`` (31 checks, ``lock`` and ``record`` included). It meets every target of the requirements at 150 MHz with the pins, pin order, outline, die and macro places of release 1.1. The self-test's power and IR drop pass in ``bist-power-1``, and the kit's extra DRC rules find no marker (``drc-extra-7``). The main bench's twelve runs cover 99.9% of lines and 99.6% of branches and catch 96.7% of all mutants and 100% of those in control logic. The one survivor is that of release 1.4, proved to change no output (``make prove-profile-write``).

Open items:

- The census step that ``make signoff`` runs after the command stopped in ``signoff-15`` on 13 registers without a reason in the gating table. 23e9f8e gives them and the step passed on that build, but the whole ``make signoff`` was not run again after it.
- The memory self-test covers the arrays, decoders and the used read and write paths of the ten macros by March C- with two backgrounds (specification, Release 1.5: what the test does not cover). It does not run both ports of a two-port macro at once (port interaction, write collisions), does not use port B's read path or port A's write path, does not test retention (no pause) or the write bit masks, and does not reach the macros' functional address, data and enable pins or the logic in front of them. The macros stay outside the scan chains and scan captures nothing at their inputs. No scan test patterns were generated and no fault coverage was measured. (trunk)
- The self-test is larger than the plan's estimate: 1,172 flip-flops against about 900, and about 5,900 placed cells against 3,500 (``runs/release_1_5.rst``). Release 1.5 places 52,729 cells, further from the estimate of 31,000 than release 1.4. The synthesized netlist fills 55.4% of the unchanged outline, and the floorplan's bound rose from 54% to 57%. (trunk)
- The test enables' data checks ask 0.4 ns of hold, the fast Liberty's largest input hold, where hold binds. At the slow corner the inputs' hold reaches 0.91 ns, which no constraint asks of the enables. ``scripts/bist_enable_slack.tcl`` reads them on the finished layout. Every enable meets 0.91 ns at the slow corner with at least 0.689 ns to spare (run ``bist-enable-slack-1``, ``runs/release_1_5.rst``), but only as a report. (trunk)
- The registers of the test enables and the test's read and write enables take the macro reset synchronously, which synthesis folds into their data input, so ``make reset-compare`` lists them as registers with no reset cell. The four-state reset check is what holds every test enable low from the fifth clk_core edge, on the RTL and the netlists. (trunk)
- The wrappers' quiet-cycle assertions have no labels, so the exceptions table cites the constraints' reason for the test enables' data checks. (trunk)
- The bench's twelve runs take 51 s together measured alone on the machine (run ``bench-alone-2``, 26 s of wall time), against sign-off's 40 s guidance. They took 78 s in ``signoff-15`` and 64 s in ``release-7`` beside other work. Release 1.4's took 59 s measured alone (``bench-alone-1``). No run was shortened. (trunk)

Release 1.6
-----------

Release 1.6 is the layout of release 1.5 in an outline for a 3 mm slot, level ``hds_top_3mm`` (specification, Release 1.6: a derivative for a 3 mm slot; integration notes, Integration in a 3 mm slot). The RTL, bench, model, constraints, clocks, register map, pins and their order and every target are those of release 1.5. The trunk builds both levels from one checkout and one synthesized netlist, and ``make signoff`` signs off both. Sign-off ran on 1e0708d, with its records from ed8ce7c on. Its record is ``runs/release_1_6.rst``.

The outline is 3,032.64 x 1,307.88 um of core (346 rows) in a die of 3,051.84 x 1,323.00 um, 4,037,584 um2 against a ceiling of 4,045,000 um2. The run store and the response table stand in the logic band, the run store over P1 and the table under O2, clear of both record channels and of the clock trunk's lane. The flow takes every coordinate from the level's settings in ``flow/levels/`` and finds macros, collars and register groups by query.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``signoff-16``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 1e0708d into an empty build folder
     - every own check of both levels and of the design passed, SIGNOFF PASS ``hds_top_150`` (30 checks) and ``hds_top_3mm`` (30 checks), the strip's layout equal to release 1.5's (92 minutes)
   * - ``drc-extra-8``
     - the kit's extra DRC rules on the GDS of ``hds_top_3mm`` from ``signoff-16``
     - PASS, no marker (2,620 s)
   * - ``equivalence-3mm-1``
     - ``make equivalence LEVEL=hds_top_3mm`` on the build of ``signoff-16``
     - equivalent, RTL to synthesized and synthesized to placed
   * - ``rebuild-1-4``
     - ``make signoff`` on a clean clone of 899b3e5 into an empty build folder, no lock folder beside it
     - every own check passed, SIGNOFF PASS with 30 checks, ``record`` within 2% of release 1.4's figures (43 minutes)
   * - ``bench-alone-2``
     - ``signoff run signoff/hds_top_150.toml --only lock,design,bench`` alone on the machine
     - PASS, the twelve runs took 51 s in all
   * - ``release-8``, ``release-9``
     - ``signoff run --release`` on each level, on the build of ``signoff-16`` with the records of ed8ce7c
     - SIGNOFF PASS by the release bars on each level, 31 checks, ``lock`` and ``record`` included
   * - ``bist-power-2``
     - sign-off's power and IR checks at the self-test's activity on ``hds_top_3mm``
     - PASS: 100.7 mW, drop 0.103% VDD and 0.118% VSS
   * - ``ci-9869786``
     - ``.ci/run`` on a clean clone of 9869786 with an empty HOME, alone on the machine
     - passed in 817 s with both levels placed

Open items:

- The placed cell count (54,641) is far above the estimate of 31,000.
- The unit regions of the plan are measured on the first placement, not enforced by fences.
- Three flow settings apply to this level alone: the self-test registers go 20 um inside their boxes, Metal3 keeps 0.4 of its tracks back, and tie cells are moved or split after the place stage's, the tree repair's and each ECO round's legalization. The last keeps the ECO stage running its three rounds.
- ``make signoff`` does not run the equivalence of the placed netlist with the RTL for this level. It ran once (``equivalence-3mm-1``).
- CI runs this level's floorplan check without its self-test, which ``make signoff`` runs.
- The new level's pins are held by their sides and their order along each edge, not by a recorded table as the strip's are.

Release 1.7
-----------

Release 1.7 changes the grouper of both levels (specification, Grouper: Object numbers, Window and Rate; record ``runs/release_1_7.rst``). An object number is free again once its close or fold has been issued, and new objects take the numbers free at the boundary, then the folded and then the closed ones, each kind lowest first, so 200 closing objects no longer leave 44 runs of the next track without a number. The store is read up to four runs ahead of a full window, and a run is compared with the entry loaded in the same cycle, so a run that meets exactly ``GROUP_WINDOW`` previous runs at the densest spacing takes 1.5 cycles at window 2, where runs end every second cycle, and 2.5 to 8 cycles at windows 3 to 8, where they end every 4 to 14. The bench gains the runs ``numbers``, ``window_pairs`` and ``window_full`` (``runs/grouper_runs.rst``), ``make signoff`` runs the self-test of the clock tree, hold buffer and schedule checks on each level, and the comparison with the strip of release 1.5 and the bench of release 1.4 leave ``make signoff`` and CI (last run at 52c97c2). The flow places at density 0.55, moves each self-test register into its collar box onto a free place of the box's rows, stitches no scan link across a band macro, moves tie cells to their loads after legalization on both levels, and on ``hds_top_3mm`` keeps 0.55 of Metal2's tracks and 0.35 of Metal3's back in the global route. Sign-off ran on e87ba90; the gating reasons of eb113f2 and the records from 49db857 on change no layout.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``layout-17-1`` to ``layout-17-6``, ``gr-3mm-17``
     - the layouts and global-route trials that found the flow's three causes (``runs/release_1_7.rst``)
     - the last, e87ba90: both levels finished with no router marker
   * - ``signoff-17``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of e87ba90 into an empty build folder, both levels
     - SIGNOFF PASS on each level (30 checks), every own check passed; then stopped at the gating table's self-test (two registers without a reason)
   * - ``signoff-17-gating``
     - the census, its self-test and the gating table on that build with the reasons of eb113f2
     - PASS
   * - ``release-10``, ``release-11``
     - ``signoff run --release`` on the build of ``signoff-17``, the checkout at 49db857, levels ``hds_top_150`` and ``hds_top_3mm``
     - SIGNOFF PASS on each level, 31 checks, ``lock`` and ``record`` included
   * - ``ci-49db857``
     - ``.ci/run`` on a clean clone of 49db857, empty HOME, beside ``release-11``
     - PASS after 1,564 s

Open items:

- The strip's setup slack is +0.048 ns, on a path that the flow met by 4 ps and repairs after routing leave with no margin. (trunk)
- The self-test's power and IR drop and the kit's extra DRC rules were not run on release 1.7. (trunk)
- The bench holds that full-window runs lose nothing at their densest spacing, which two cycles a run would also meet. The grouper's rate for these runs was measured with scratch harnesses outside the project (``window-rate-1``, ``window-rate-2``). (trunk)
- Mutant survivor 99 (window overflow logic after a lost boundary) rests on a reading, not a proof. (trunk)
- The pin table of ``hds_top_3mm`` was written from a build of release 1.6 and not compared with the abstract of release 1.7, whose pins ``make check-floorplan`` holds by edge, channel, layer and order. (trunk)
