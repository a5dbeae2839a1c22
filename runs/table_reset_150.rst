Table reset bench at 150 MHz
============================

The table reset testbench (``tests/table_reset_tb.sv``) has two runs. Run ``sweep`` sweeps a core reset across table and status accesses (DR-16). Run ``words`` locates the edge at which a table write is performed and then resets the core at -2, -1, 0, 1, 2, 4 and 8 clk_core cycles from it, rereading all 512 entries after each trial (DR-17). At clk_core 6.667 ns, on the trunk (d5074d3), run ``sweep`` passed and run ``words`` failed. Run t-before, ``make table-reset``, gave::

    words    6.0 s  exit 1  BENCH FAIL (1 errors)
    ERROR 1213271.850 ns [words] the reset one clk_core cycle before the write did not meet a write in flight

Its trials showed the write performed at -1 cycle::

    table entries: write to entry 262 with the reset -16.67 ns from the write, at 84.10 ns after PSEL: PSLVERR, not written, 0 other entries changed
    table entries: write to entry 359 with the reset -10.00 ns from the write, at 90.55 ns after PSEL: PSLVERR, written, 0 other entries changed

Cause
-----

The cause was the bench's stimulus, not the RTL. A table write takes the following path. The APB side raises the crossing's request at the third clk_apb edge after PSEL. The core samples it at the next clk_core edge (R). Then ``tbl_req`` rises at R + 2 cycles, the macro enable ``tbl_en`` is registered at R + 3 cycles, and the macro writes at R + 4 cycles. A reset before R + 3 cycles clears ``tbl_req`` at once, so no enable is registered and the write is not performed. A reset after that edge no longer stops the write, because the enable is already registered and the macro takes it at the next edge. The access then ends with ``apb_pslverr`` and the entry still takes the new word, which is what the interface (Resets) allows. The RTL behaves as documented.

The bench timed every reset from PSEL. The time from PSEL to R depends on the phase of clk_core at that clk_apb edge. At 25 ns against 6.667 ns this phase moves by 1.667 ns every clk_apb cycle (25 ns is 3.75 clk_core periods), so successive accesses see four different phases and the write moves by up to one clk_core period against PSEL. The binary search therefore mixed probes of different phases, and the trials were placed from a threshold that did not hold for their own access. A scratch copy of the bench in the build folder, with a monitor on ``u_cdc.u_acc_req.meta`` and ``u_class.tbl_en`` (not committed), showed this for every probe of t-before. The enable rose 89.6 to 93.1 ns after PSEL, and always 20.000 to 20.002 ns (3 cycles) after R. The failing trial put the reset 90.55 ns after PSEL. Its own enable had risen at 89.89 ns, so the reset fell 0.67 ns after that edge and the write was performed. At 8.333 ns the two clocks are 3 to 1 with a drift of 1 ps per clk_apb cycle, so the phase barely moves during one search. This is why the run passed in releases 1.2 and 1.3.

The same scratch build of the unchanged bench passed run ``words`` at 5, 6, 7.5, 8.333, 10 and 12.5 ns. At 6, 7.5 and 10 ns the phase takes 6, 3 and 2 values, so the search mixed phases there too, and the run passed only because the draws happened to fall on the right side.

Change
------

In run ``words``, both the probes of the binary search and the trials now time the reset from R. That is the first clk_core edge after the third clk_apb edge following PSEL, and the bench finds it itself. A clk_core edge at exactly the time of that clk_apb edge is skipped, because the synchronizer samples the old request there. The search, the trial offsets (``performed + (cycles - 0.5) x period``) and all checks are unchanged. Run ``sweep`` keeps its offsets from PSEL. The trial lines now print the reset time after PSEL that was applied, where they printed the offset. ``tests/table_reset.mk`` takes the period from ``TABLE_RESET_PERIOD``, whose default is the clk_core period of the design file.

With the change, the scratch monitor showed the enable 20.000 to 20.002 ns after R for every probe at 6.667 ns. All seven searches ended between 19.87 ns (not performed) and 20.08 ns (performed) after R.

Results
-------

Each period was run with ``make table-reset TABLE_RESET_PERIOD=<period>`` on commit e6b96b2. The "before" column is the unchanged bench (d5074d3), taken from the scratch build for periods other than 6.667 ns. The times are the runs' own, and one ``make table-reset`` took 44 to 58 s with the build. The machine was shared, with a load average of 7 to 9.

.. list-table::
   :header-rows: 1

   * - clk_core ns
     - ``words`` before
     - ``sweep`` after
     - ``words`` after
     - trials at -2, -1, 0, 1, 2, 4, 8 cycles, after
   * - 5
     - pass
     - pass, 17.5 s
     - pass, 8.6 s
     - not, not, written x 5
   * - 6
     - pass
     - pass, 13.3 s
     - pass, 6.8 s
     - not, not, written x 5
   * - 6.667
     - fail (t-before)
     - pass, 12.5 s
     - pass, 6.3 s
     - not, not, written x 5
   * - 7.5
     - pass
     - pass, 13.0 s
     - pass, 5.9 s
     - not, not, written x 5
   * - 8.333
     - pass
     - pass, 15.3 s
     - pass, 6.1 s
     - not, not, written x 5
   * - 10
     - pass
     - pass, 13.8 s
     - pass, 4.9 s
     - not, not, written x 5
   * - 12.5
     - pass
     - pass, 14.0 s
     - pass, 4.6 s
     - not, not, written x 5

In every run after the change, the trials at -2 and -1 cycles ended with ``apb_pslverr`` and left the entry unchanged. The trial at 0 cycles ended with ``apb_pslverr`` with the write performed, and no other entry changed in any trial. The 6.667 ns trials were::

    table entries: write to entry 359 with the reset -10.00 ns from the write, at 89.86 ns after PSEL: PSLVERR, not written, 0 other entries changed
    table entries: write to entry 456 with the reset -3.33 ns from the write, at 93.36 ns after PSEL: PSLVERR, written, 0 other entries changed

``make table-reset-selftest`` passed at 6.667 ns (3 min 17 s) and at 8.333 ns (2 min 41 s). Every faulty copy failed its run with its own message:

.. list-table::
   :header-rows: 1

   * - faulty copy
     - run
     - 6.667 ns
     - 8.333 ns
   * - ``table_address_reset``
     - ``words``
     - caught (14 errors)
     - caught (14 errors)
   * - ``table_data_reset``
     - ``words``
     - caught (18 errors)
     - caught (20 errors)
   * - ``access_down_ends_okay``
     - ``sweep``
     - caught (20 errors)
     - caught (20 errors)
   * - ``access_error_after_ack``
     - ``sweep``
     - caught (20 errors)
     - caught (20 errors)

Sign-off runs this bench as an extra bench in its coverage and mutants checks. ``signoff run signoff/hds_top_150.toml --only coverage -j 4`` (run t-coverage, 73 s) ran both runs at 6.667 ns, and both passed. Coverage was 100% of lines and 99.462% of branches. ``--only bench`` (run t-bench, 41 s) passed 16 of 16 items but does not run this bench.

Not run and open
----------------

- The mutants and faults checks of sign-off were not run.
- The reference edge depends on the APB side raising the request at the third clk_apb edge after PSEL. If that latency changed, the search would again mix phases, and the -1 cycle check would catch it only at some clock ratios.
- Run ``sweep`` still times its resets from PSEL, so its window counts change with the clock ratio. Its checks hold at every phase, and it passed at every period above.
- The skipped coincident edge was not seen in these runs, so that branch of the stimulus is unexercised.
