Timing exceptions
=================

Run ``exceptions-1`` accounts for every timing exception of both modes and asks whether any of them covers a path that one clock launches and captures. It was made on the build of commit a989bac, whose RTL, constraints and flow are those of dcb3ace. Its routed DEF is byte for byte the DEF of run ``signoff-6``.

::

    signoff run signoff/hds_top.toml --only timing --out build/signoff-exceptions
    make report-exceptions report-exceptions-selftest

The sign-off timing group passed, and its figures equal those of ``signoff-6``::

    PASS  slack        39 of 39 items passed, 158 s
    PASS  constrained  19 of 19 items passed, 333 s
            note: timed by set_max_delay alone, with no port budget: apb_presetn, rst_core_n
    PASS  exceptions   3 of 3 items passed, 333 s
    figures: period_ns=8.333 setup_slack_ns=0.43625 hold_slack_ns=0.084109 timed_endpoints=40448 exceptions=14 excepted_endpoints=3620 max_delays_ns=8.333
    SIGNOFF PARTIAL hds_top (not signed off): 8 passed; not run: lock, design, bench, ...

The exceptions report loads the routed layout at the slow corner with its extracted parasitics, once for each mode. It takes the exceptions from the timer's own listing (``write_sdc``) and counts the endpoints that each one's ``-from``, ``-through`` and ``-to`` match, by launch and capture clock. A false path removes its paths from the search, so false paths are counted after ``unset_path_exceptions``, where their paths carry their plain checks again. The report fails on every clock pair inside one clock.

Counts
------

.. list-table::
   :header-rows: 1

   * - exception
     - sign-off, func / shift
     - report, func / shift
     - launch to capture in the report
   * - ``set_max_delay``, clk_apb to clk_core
     - 92 / 92
     - 92 / 92
     - clk_apb to clk_core (scan clocks in shift)
   * - ``set_max_delay``, clk_core to clk_apb
     - 35 / 35
     - 35 / 35
     - clk_core to clk_apb
   * - ``set_false_path -hold``, clk_apb to clk_core
     - 92 / 92
     - 92 / 92
     - clk_apb to clk_core
   * - ``set_false_path -hold``, clk_core to clk_apb
     - 35 / 35
     - 35 / 35
     - clk_core to clk_apb
   * - ``set_max_delay`` from the reset pins
     - 7 / 1,549
     - 7 / 1,549
     - func: clk_core to clk_core 3, clk_apb to clk_apb 2, each clock to no clock 1. shift: scan_clk_core to scan_clk_core 1,377, scan_clk_apb to scan_clk_apb 172
   * - ``set_false_path -hold`` from the reset pins
     - 7 / 1,549
     - 5 / 1,549
     - func: clk_core to clk_core 3, clk_apb to clk_apb 2. shift as above
   * - total
     - 268 / 3,352
     - 266 / 3,352
     -

The two endpoints that the report leaves out of the reset pins' hold cut in ``func`` are the inputs of the two reset muxes (``_31542_/A1`` and ``_30637_/A1``), which ``scan_en`` at 0 leaves without a path. A maximum delay without ``-to`` ends paths there, so both counts hold them for the bound. Once the hold cut is unset no check remains at those pins, and the report does not count them for the cut. The remaining two of sign-off's 14 exceptions are the case analysis on ``scan_en`` in each mode, which the report lists and does not judge.

Same-clock exceptions
---------------------

No exception covers a path between two registers of one clock in either mode. Every path under the crossing bounds and their hold cuts runs from clk_apb to clk_core or back, or between the scan clocks in shift.

The reset pins do fail the report, four clock pairs in each mode::

    FAIL: func: set_max_delay 8.3330 -ignore_clock_latency -from apb_presetn rst_core_n covers 3 endpoints launched and captured by clk_core, e.g. rst_core_n to u_mac_rst.meta$_DFF_P_/D
    FAIL: func: set_false_path -hold -from apb_presetn rst_core_n covers 3 endpoints launched and captured by clk_core, e.g. rst_core_n to u_core_rst.held$_DFF_PN0_/RESET_B
    FAIL: shift: set_max_delay 8.3330 -ignore_clock_latency -from apb_presetn rst_core_n covers 1377 endpoints launched and captured by scan_clk_core, e.g. rst_core_n to u_group.obj_child[112]$_DFFE_PP0P_/RESET_B
    FAIL: shift: set_false_path -hold -from apb_presetn rst_core_n covers 172 endpoints launched and captured by scan_clk_apb, e.g. apb_presetn to u_apb_rst.meta$_DFF_PN0_/RESET_B

Each reset pin has an input delay on the clock of its own synchronizer, so that the first stage of the macro reset synchronizer is timed, and the timer therefore treats the reset paths as launched by that clock::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_mac_rst.meta$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: path delay
    ...
               4.79   slack (MET)

Their reason is the reset synchronizers, not a proof that the paths are false. In ``func``, sign-off's crossings check in ``signoff-6`` found the reset scheme at the five synchronizer stages. In ``shift``, where both resets reach every reset pin directly, the crossing is listed as scheme ``other``, which sign-off does not verify. The exceptions were left as they are, and bench assertions now back them (below).

Backed reset exceptions
-----------------------

Run ``exceptions-2`` repeats the report with a table of backed exceptions (``tests/exceptions.tsv``), on the routed layout of commit 5895c59, whose flow is that of 4a51c4b. A pair inside one clock now passes only when a row of that table names its mode, exception, clock and every one of its endpoints, and when each assertion that the row names stands with its label in the testbench file it gives. The func rows take only the synchronizers' own pins (``u_core_rst.*``, ``u_apb_rst.*`` and ``u_mac_rst.meta``'s D), so a new direct use of a reset pin would fail the report. The shift rows take every ``RESET_B`` pin and ``u_mac_rst.meta``'s D.

::

    make reset-sync reset-sync-selftest scan-shift-reset-selftest report-exceptions report-exceptions-selftest

.. list-table::
   :header-rows: 1

   * - mode
     - ``exceptions-1``
     - ``exceptions-2``
   * - func
     - FAIL, 4 same-clock pairs
     - PASS, 4 pairs backed
   * - shift
     - FAIL, 4 same-clock pairs
     - PASS, 4 pairs backed

Lines from the report::

      backed: 3 endpoints on clk_core by core_reset_clears_at_once, core_reset_releases_on_edge, core_reset_release_depth, macro_reset_depth in tests/reset_sync_tb.sv
      backed: 2 endpoints on clk_apb by apb_reset_clears_at_once, apb_reset_releases_on_edge, apb_reset_release_depth in tests/reset_sync_tb.sv
    PASS: same-clock timing exceptions, func
      backed: 1377 endpoints on scan_clk_core by shift_resets_high_core, shift_resets_steady, shift_enable_steady in tests/scan_shift_tb.sv
      backed: 172 endpoints on scan_clk_apb by shift_resets_high_apb, shift_resets_steady, shift_enable_steady in tests/scan_shift_tb.sv
    PASS: same-clock timing exceptions, shift

The func assertions stand in a testbench of their own (``tests/reset_sync_tb.sv``, ``make reset-sync``), which runs the RTL in the simulator and pulses either reset pin or both 64 times, asserting and releasing each at phases that step by the golden ratio through the clock periods. The assertions were first written into the main testbench, where sign-off's design check rejects references inside the design and the mutant check could not build the bench, so they moved. The run saw 85 clears and 44 core and 43 APB releases, and each of the seven assertions failed with its message on a copy of the RTL with one of three faults (``reset_sync_clear_on_edge``, ``reset_sync_one_stage_short`` and ``reset_sync_release_unclocked`` under ``tests/faults``)::

    reset_sync: 85 clears, 44 core and 43 APB releases
    caught: core_reset_clears_at_once: rst_core_n fell at 165600 and the synchronized core reset is still released
    caught: macro_reset_depth: the macro reset is not rst_core_n as it was two clk_core edges before
    caught: apb_reset_releases_on_edge: the synchronized APB reset rose at 106051, off the clk_apb edge at 90600

The shift assertions stand in the scan shift bench. The scan shift check passed on the placed netlist, and the bench built with ``SHIFT_RESET_FAULT`` (``rst_core_n`` low for one edge in mid-shift, ``scan_en`` pulsed low meanwhile) failed on all four. The main testbench kept one change from this work: its ``core_reset``, ``apb_reset`` and ``table`` runs release the resets at stepped phases.

The self-test reads its copy of the constraints as mode ``func`` (``MODE=func``), so the reset pairs are backed there too, and it passes only when the added false path is the one failing pair::

    caught: same_clock.sdc (FAIL: func: set_false_path -from u_cdc.u_cfg_req.meta$_DFF_PP0_ -to u_cdc.u_cfg_req.q$_DFF_PP0_ covers 2 endpoints launched and captured by clk_core, e.g. u_cdc.u_cfg_req.meta$_DFF_PP0_/Q to u_cdc.u_cfg_req.q$_DFF_PP0_/SCD)

The assertions check the reset sequences that the testbenches drive, not every sequence.

Self-test
---------

A copy of the functional constraints with one false path added between the two stages of the ``cfg_req`` synchronizer, written into the build folder by the self-test, failed the report for that path::

    caught: same_clock.sdc (FAIL: same_clock: set_false_path -from u_cdc.u_cfg_req.meta$_DFF_PP0_ -to u_cdc.u_cfg_req.q$_DFF_PP0_ covers 2 endpoints launched and captured by clk_core, e.g. u_cdc.u_cfg_req.meta$_DFF_PP0_/Q to u_cdc.u_cfg_req.q$_DFF_PP0_/SCD)

In ``exceptions-1`` the report also failed on the committed constraints, so the self-test passed only on the FAIL line that names the added false path, not on the exit code.

Not checked
-----------

The report ran at the slow corner only. The crossings check was not run again, and its counts are those of ``signoff-6`` on the same DEF. That check judges structure only and, in ``signoff-6``, did not search the shift mode. The stability of the held words is not covered by any bench assertion, and the bench runs ``config``, ``table``, ``apb_reset`` and ``core_reset`` check only the values that arrive. In ``exceptions-1`` the two make rules ran from a makefile in the build folder. Both are in the project's Makefile from commit 5895c59 on, and ``make signoff`` runs them.
