Bench at 150 MHz
================

Release 1.4 runs clk_core at 6.667 ns and clk_apb at 25 ns, and the bench of release 1.3 runs at the period that the design file gives. At 6.667 ns every run of the bench passed but ``apb_reset``, which stopped on its own stimulus guard. The guard asks for ``CFG_MARGIN`` (100) clk_core cycles between the end of a configuration transfer and the next strobe set, above the 64 cycles that the interface (Sample sets and tracks) asks for. Run s-bench-before, on the unchanged trunk (db56401), with ``signoff run signoff/hds_top_150.toml --only lock,design,bench -j 4``, reported::

    FAIL  bench        15 of 16 items passed, 38 s
            fail run/test=apb_reset: BENCH FAIL (1 errors), after: ERROR 74033.137 ns [apb_reset] bench: strobe 78 cycles after a configuration transfer; see .../run.test=apb_reset.log
            note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow

Cause
-----

The first part of run ``apb_reset`` (DR-6) asserts the APB reset 10 core cycles into a ramp track of 192 sets and holds it for 80 clk_apb cycles (2 us), so that it spans the strobe of the second track. The defaults sent at the release must then reach the core before the strobe of the third track, which the bench drove at core cycle 384, straight after the fork. The hold is timed by clk_apb and the tracks by clk_core. At 8.333 ns the release came about 130 core cycles before that strobe. At 6.667 ns the same 2 us end about 300 core cycles in, and the strobe came 78 cycles after the transfer. A scratch sweep of the unchanged bench (Verilator, all thirteen runs) showed the same part stopping at 5, 6, 6.667, 7 and 12.5 ns, and passing at 7.5, 8.333 and 10 ns. At 12.5 ns the hold ends before the second strobe, so the reset no longer spans it at all.

The rest of the bench was searched for the same pattern: stimulus counted in one clock that waits on progress in the other. Three more kinds were found. Several runs write the configuration during a track and drive the next strobe as soon as the track ends, which holds only while the writes take few enough core cycles. The reset that meets a configuration transfer in run ``apb_reset`` is held for 60 clk_apb cycles, and the probe track's strobe must come while it is still held. By estimate, at clk_core periods above about 15 ns the defaults would reach the core first, and the probe would then show nothing. The back-to-back K0 and MINRES0 writes in run ``minres`` meet strobes at 0 to 40 core cycles, while the pair and its crossing take a fixed time on clk_apb. At 5 ns no strobe came late enough to see the new word, which the run reports in a note only.

Change
------

The stimulus now waits on the event that it needs. Checks, margins and the model are unchanged. ``drive`` counts strobe sets, and the changes use that count and the existing ``settle`` task, which waits until ``CFG_MARGIN`` core cycles have passed since the end of the last configuration transfer.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - now
   * - ``filter``, ``config``, ``minres``, ``apb_reset``
     - strobe right after a track during which the configuration was written
     - ``settle`` before the strobe (nine places)
   * - ``apb_reset``
     - DR-6 reset held 80 clk_apb cycles
     - held on until the second track's strobe has been driven, and ``settle`` after the release
   * - ``apb_reset``
     - reset during a configuration transfer held 60 clk_apb cycles
     - held on until the probe track's strobe has been driven
   * - ``minres``
     - strobe offsets of 0 to 40 core cycles against the back-to-back writes
     - offsets of 0 to 360 ns in steps of 40 ns

At 6.667 and 8.333 ns the runs other than ``apb_reset`` and ``minres`` keep their stimulus cycle for cycle (the same cycle counts), so the added waits take no time there, and ``apb_reset`` keeps its stimulus at 8.333 ns. The diff against the bench of release 1.3 is ``runs/bench_150.diff``, written by ``git diff de6d97d -- tb/hds_tb.sv``. It adds 32 lines and removes 7, with the change to run ``discard`` below.

Results
-------

Sign-off ran the twelve runs of the design file in four parallel jobs (``-j 4``). The 8.333 ns runs used a copy of ``design_150.json`` in the build folder with clk_core at 8.333 ns (``period_ns`` and ``target_ns``), named by a copy of ``signoff/hds_top_150.toml``. Sign-off accepted the copy: lock passed, the design check passed all 14 items, and the bench reported that the runs applied 8.334 ns. The design check does not compare the clock against the limits, whose clk_core of 6.667 ns serves the timing checks. Those checks were not run, and only the bench result of the copy is used.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - clk_core ns
     - runs
     - runs' time s
     - bench check s
     - load average before, after
   * - s-bench-before
     - db56401 (release 1.3)
     - 6.667
     - 11 of 12, ``apb_reset`` fails
     - 59
     - 38
     - 0.29, 1.64
   * - s-bench
     - fb332dc
     - 6.667
     - 12 of 12
     - 60
     - 40
     - 18.82, 14.85
   * - s-bench-8333
     - fb332dc
     - 8.333 (copy)
     - 12 of 12
     - 67
     - 41
     - 13.40, 10.67

The runs' time is the sum of the twelve runs as sign-off reports it (``the runs took 60 s in all``), and the bench check's time includes the build. Load averages are from ``uptime`` just before and after each run. The machine has 15 cores, and during s-bench and s-bench-8333 other layout jobs (two processes at 150 to 210% CPU) and Verilator builds were running, so those times are a few seconds high. The longest run is ``backpressure``, at 13.3 s for 6.667 ns and 15.7 s for 8.333 ns.

The same bench passed in the four-state simulator. ``make bench-sim`` runs its list of twelve runs (``table`` in place of ``discard``) at 8.333 ns, the period that ``tools/bench_sim.sh`` fixes, and passed all twelve in 13 s. That script takes no period, so a scratch copy with the period changed ran at 6.667 ns the same twelve runs and ``discard``, and all thirteen passed in 16 s. ``discard`` at 8.333 ns passed too.

A scratch Verilator build ran all thirteen runs at clk_core periods of 4, 5, 6, 6.667, 7, 7.5, 8.333, 10, 12.5 and 15 ns, and every run passed at every period. The back-to-back writes showed all three words (the old one, K0 alone, the new one) at each of them.

Open points
-----------

- The watchdog stops a run after 1500 us of simulated time. Run ``backpressure`` takes 81,757 core cycles at 8.333 ns, so it would reach the watchdog at clk_core periods above about 18 ns.
- The clear in ``sweep_trial`` (run ``discard``) must be written between the closing strobe and 64 cycles before the clearing strobe, which comes 84 to 87 core cycles after it, since the core's own pipeline sets it. A much faster clk_core would stop the run on the bench's own guard of 64 cycles. It held at 4 ns.
- The table accesses meant to meet the classifier's reads of closing objects (runs ``backpressure``, ``apb_reset``, ``core_reset`` and ``discard``) still start a fixed number of core cycles after the strobe, and the bench does not check that they waited. Traces of run ``discard`` at 5 to 12.5 ns showed the table write among forty closes waiting 8 to 23 clk_apb cycles, against 6 to 9 for a table write that meets no closes.
- The extra bench of the table reset sweep was left as it is and was not run at other periods.

Record latency of release 1.4
-----------------------------

The RTL of release 1.4 adds the profile stage, so records leave the block one cycle later than in release 1.3. Run ``discard`` then stopped on its own guard, ``bench: the sweep starts do not pin the discard, the kept record's drop is last counted at offset 0``. Its clear sweeps start at offsets -3 to 0 around a fixed cycle after the closing strobe, and the guard needs the kept record's drop to be last counted inside that window, which it was at offset -1 with the pipeline of 1.3. The trials now reach offset +2, so that they pin the drop whether the records leave a cycle earlier or later. This adds two trial offsets and changes no check. On the RTL of 1.4 (commit 76d2f59 with this change) the bench passes all twelve runs at 6.667 ns (run s-bench-rtl14, 62 s of runs) and at 8.333 ns through the same copy of the design file (run s-bench-rtl14-8333, 77 s of runs), with layout jobs beside them.
