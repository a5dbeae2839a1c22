Release 1.7: object numbers and window rate
===========================================

Release 1.7 changes the grouper of both levels. The two faults, their inputs and the bench runs that now hold them are in the record of the grouper runs (``grouper_runs.rst``) and in the design review (DR-35, DR-36). This record gives the RTL change, what was measured on it, and the layouts so far. Release 1.7 is not signed off.

Object numbers
--------------

On the RTL of release 1.6 a run set its number's step to 3, each boundary counted it down, a root at step 1 was closed and a child at step 1 folded, and the free search took only numbers at step 0. A closed number therefore came back only at the boundary after its close, and the free number was searched only at a boundary or when a new object took one. The grouper now offers new objects the numbers free at the boundary, then the folded ones and then the closed ones, each kind in ascending order, a folded or closed number once its fold read or close has been issued. The offer has its own search, so the drain is no longer held off by it, and a run that needs a number being freed waits in the group stage. A run is dropped only when the offer of closed numbers is exhausted and the drain is idle. The model follows the same order, so the record order at each boundary stays predictable.

Window rate
-----------

The store was read at most one run ahead of a full window, and its word arrived three cycles after the read, which the retirement issued. A run that met a full window therefore waited for the next stored word to judge an overflow, and a run could not be compared with an entry loaded in the same cycle, so each such run took four cycles. The store is now read up to four runs ahead into a queue behind the capture register ``store_word``, which feeds only that queue, and a run is compared with the window after the cycle's retirement and load and with the stored run after the loaded one.

Run ``window-rate-1`` counted, with a monitor bound into the grouper outside the project, the cycles in which a run stood in the compare stage and in the group stage for the runs ``window_full`` and ``window_pairs`` at each window, on the mended RTL and on the RTL of release 1.6:

.. list-table::
   :header-rows: 1

   * - GROUP_WINDOW
     - release 1.6, compare stage, cycles a run
     - release 1.7, compare stage
     - release 1.7, group stage
   * - 2
     - 2.1 to 3.6 (the run FIFO overflows)
     - 1.000
     - 1.000
   * - 3
     - 5.0 on the three-set runs (the run FIFO overflows)
     - 1.000
     - 1.000
   * - 4
     - 1.000
     - 1.000
     - 1.000
   * - 8
     - 1.000
     - 1.000
     - 1.000

These counts are the cycles in which a run stood in each stage while runs arrived every second cycle, so they show that the grouper kept up, not how fast it can go. Run ``window-rate-2`` measured that with a scratch harness that kept the run FIFO full, on runs of 2W - 3 positions every 2W - 2, all of one object:

.. list-table::
   :header-rows: 1

   * - GROUP_WINDOW
     - runs end every (cycles)
     - release 1.6, cycles a run
     - release 1.7, cycles a run
   * - 2
     - 2
     - 4.00
     - 1.50
   * - 3
     - 4
     - 5.00
     - 2.50
   * - 4
     - 6
     - 6.00
     - 3.49
   * - 8
     - 14
     - 10.00
     - 8.00

At window 2 the run slots bound the grouper to 1.5 cycles a run, because a run is popped only into an empty slot. At windows of 3 and more one retirement a cycle bounds it. A queue of five words would reach that bound at every window, for 32 more flip-flops.

A faulty copy that compares a run only in the cycle after its last entry loads takes two cycles a run and still passes every run, because runs at this spacing end every second cycle. The bench therefore holds the absence of loss, not the one-cycle rate, and that stays a listed weakness.

Boundaries
----------

A probe outside the project presented 200 tracks of one, two, three, four and five sets without flagged sets on the mended RTL. Tracks of one set lost 118 of 203 boundaries and tracks of two sets 51 of 201, each counted in ``OVF_RUNFIFO``, and tracks of three sets or more lost none, as the three cycles of a boundary without folds or closes give. A second probe closed one object: the boundary was handled at the eighth edge after its strobe set, the close was issued to the slices at the tenth, and the record was presented at the port from the 22nd. The specification derives the worst boundary's times from these counts.

Checks on the mended RTL
------------------------

- The bench's twelve runs and ``numbers``, ``window_pairs`` and ``window_full`` pass (``tests/run_bench.sh``, 15 runs).
- ``make grouper-bench`` passes at GROUP_WINDOW 2, 3 and 8, and its self-test catches its six faulty copies.
- ``make prove-grouper`` and its self-test pass. The boundary proof still holds that a boundary never meets a run operation or a merge.
- ``make reset-compare`` passes with the new registers listed (the queue's valid bits and the hand-out state with an asynchronous reset, the queued words without one, one more bit of the read count).
- The bench of release 1.4 fails its run ``ids``, as the change intends, and leaves ``make signoff`` and CI (last passing commit 52c97c2).
- Coverage 99.9% of lines and 99.6% of branches, mutants 29 of 30 and 19 of 20 (``grouper_runs.rst``).

Layouts
-------

The grouper gained the queue's 128 flip-flops and a second 256-bit search: synthesis gives 43,321 cells for the block against 41,086 in release 1.6, and the grouper alone 11,610 against 10,031. At the placement density of 0.60 the global route of the strip stayed one track over in one gcell of the band's centre column and that of ``hds_top_3mm`` in twelve gcells, and the flow stops on any overflow. Run ``layout-17-1`` lowered the placement density to 0.55, with the band macros of ``hds_top_3mm`` still sized at 0.60 so that their places stay those of release 1.6.

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - ``hds_top_150``
     - routed to GDS: setup +0.288 ns and hold +0.220 ns at the slow corner, hold +0.062 ns at the fast corner, shift setup +2.181 ns, 0 router DRC markers, 56,333 placed cells. ``make check-backend``: median insertion delay 2.712 ns, skew 0.345 ns, hold buffers 1.89%, every schedule group within plan. Reference registers at the slow corner: clk_core 2.627 ns, clk_apb 1.122 ns (``make clock-latency``).
   * - ``hds_top_3mm``
     - global route passed once at 0.55 with the band macros sized at 0.55 (the same macro places), then overflowed at 5 gcells with them sized at 0.60, and at 7 with Metal3 at 0.35 (run ``layout-17-2``). The overflow lies around the response table's collar (x 1,685 to 1,730 um, y 820 to 885 um) and at the channel-1 tile (x 1,455 to 1,505 um, y 345 to 382 um), one track over on Metal2 to Metal5.

The sign-off command ran on the strip's layout of ``layout-17-1`` (run ``signoff-17-strip``): 28 checks passed, among them slack (setup +0.243 ns, hold +0.028 ns), gatesim, equiv, rtl, crossings, power (72.8 mW), ir, routing, antenna, mutants and coverage; drc and lvs could not run because the GDS had not been written (they passed in a second run on the GDS, ``signoff-17-strip-drc``: drc 3 of 3, lvs 12 of 12), and record failed as it must, since the recorded figures are those of release 1.5 (synthesized cells 43,321 against 41,086, cell area 1,157,531 against 1,118,800 um2, wire length 4.04 against 3.73 m, excepted endpoints 5,830 against 5,814). SIGNOFF FAIL. This is not ``make signoff`` from a clean checkout, and the own layout checks beyond the clock tree, hold buffer and schedule checks did not run on it.

Open
----

- CI fails (run ``ci-f00e034``, a clean clone of f00e034, ``make -k -j3 -O ci``, 1,090 s). Every part passed but the floorplan checks: on the strip 7 of 84 cells of ``u_ch3.u_prof_bist`` lie up to 17.8 um and 4 of 83 of ``u_obj3.u_rec_bist`` up to 21.2 um outside their boxes at the placement density of 0.55 (with the 20 um inset of ``hds_top_3mm`` 3 cells stayed 17.8 um outside), and on ``hds_top_3mm`` the starting utilization of the frozen outline is 52.5% with the grouper's added cells, where the check asks 52% within one row's share. That check holds the derivation of release 1.6's outline and should hold the area of the netlist that froze it; the frozen cap of 57% holds.
- Run ``floorplan-3mm-17`` (a working tree at the commit that reports ``frozen_utilization_pct``): ``make check-floorplan LEVEL=hds_top_3mm`` passes with the outline's start of 51.9% on the netlist of release 1.6 and the present netlist under the cap, and its self-test catches every broken input, the two row cases and the frozen cap among them. The strip's collars remain open.

- ``hds_top_3mm`` does not route at the global stage. The next step is to read its congestion map around the table's collar and the channel-1 tile against the grouper's new cells, before another setting is tried.
- ``make signoff`` has not run on release 1.7, so neither level is signed off, and the integration notes still give the figures of releases 1.5 and 1.6.
- The grouper's rate for full-window runs is measured with scratch harnesses, not held by a run.
- A further step of the number hand-out, which tests whether the number on offer has been drained by a 9-bit count and saves 212 cells, was written on the working branch (0c734bb) but not tested with the bench runs, and is not on the trunk.
