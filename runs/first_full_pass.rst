First full pass
===============

The frozen RTL (890a22a, GROUP_WINDOW 2, FIFO entries clock-gated) was taken through the whole flow: clock tree with the skew schedule, repair with both corners, routing, ECO, GDS merge and views. The sign-off command then ran whole on a copy of the project at that commit, with the layout files copied in.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 3,851.04 x 963.90 um, die 3,870.24 x 979.02 um
   * - cells after finish (no fill)
     - 49,443, 940,716 um2 (58.2% of the core with the macros)
   * - global-route overflow
     - 0
   * - router DRC, antenna faults, wiring faults
     - 0, 0, 0
   * - setup WNS, slow / typical / fast (flow's extraction)
     - +1.076 / +2.683 / +3.444 ns
   * - hold WNS, slow / typical / fast
     - +0.250 / +0.134 / +0.064 ns
   * - median clk_core insertion delay (own check)
     - 2.238 ns, limit 3.0
   * - skew among unscheduled clk_core flops (own check)
     - 0.219 ns, limit 0.6
   * - hold buffers (own check)
     - 2,202 cells, 17,170 um2, 1.83% of the standard-cell area, limit 8%
   * - skew schedule (own check)
     - every group within 50 ps of plan (``runs/skew_schedule.tsv``)

The tree as first built reached its registers at about 1.5 ns, too early to clock the far macros 0.8 ns before them. A delay cell and a buffer below the first level of the tree now hold the registers back to about 2.25 ns, and the macros are fed from above that point.

Sign-off
--------

Every check that finished passed but two:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  slack        39 of 39 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 51 pin shapes on TopMetal1; VSS over its 51 pin shapes on TopMetal1

The address bits 1:0 are ignored by the interface, so they are listed under ``[[allow]]`` with that reason. The five surviving mutants of the wider draw showed gaps in the bench, which was sharpened afterwards (object operations one and two writes apart, reuse of low object numbers at a boundary, folds into roots with small numbers); the mutant check then caught 29 of 30 and 18 of 20 in control logic. Shift-mode setup slack was the smallest, +0.436 ns on the reset recovery path, because only the functional mode is repaired.

The run was stopped after 45 minutes in DRC. The kit's main rules (front end, back end, wells) had finished with no marker, and four of the six groups of extra rules had also finished clean, but the last two had each run 40 minutes on one core. Later runs leave the extra rules out, as a release does at this size. The checks clocks, constrained, exceptions, drc, goals and record were not reached in this run.
