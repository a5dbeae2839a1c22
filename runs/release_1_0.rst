Release 1.0
===========

Release 1.0 is the layout of commit 2d89dc6, with the shift mode repaired by the flow, the reset trees and the clock trunk (see Both modes in the flow, reset trees and the clock trunk). Three runs sign it off. Each ran in a clone of the repository with ``build/`` linked to an empty folder.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - commit
     - verdict
     - time
   * - ``signoff-7``
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 6691587
     - SIGNOFF PASS, 29 passed, ``record`` written
     - 34 min
   * - ``signoff-8``
     - ``make signoff``
     - 2d89dc6
     - SIGNOFF PASS, 30 passed
     - 40 min
   * - ``release-2``
     - ``signoff run signoff/hds_top.toml --release --out build/signoff-release``, on the build of ``signoff-8``
     - 2d89dc6
     - SIGNOFF PASS, 30 passed
     - 24 min

Commit 2d89dc6 differs from 6691587 by the object number proof, which CI runs and ``make signoff`` does not, and by ``runs/signoff.csv`` and ``runs/skew_schedule.tsv`` as ``signoff-7`` wrote them. The routed DEF and the netlist of the two runs are identical byte for byte. ``signoff-7`` was needed because the setup slack moved from +0.436 ns to +1.007 ns, which the ``record`` check would have failed against the figures of ``signoff-3``. ``signoff-8`` then passed ``record`` against the new figures.

``signoff-8``
-------------

The own checks of ``make signoff`` ran first and all passed::

    PASS: build/hds_top/views/hds_top_func.sdc reads back at the slow corner with no machine path and SDC commands alone
    PASS: build/hds_top/views/hds_top_shift.sdc reads back at the slow corner with no machine path and SDC commands alone
    median_insertion_delay_ns 2.251 (at most 3.0)
    skew_ns 0.247 (at most 0.6)
    hold_share_pct 1.81 (under 8.0)
    PASS: skew schedule
    reset_sync: 85 clears, 44 core and 43 APB releases
    verdict EQUIVALENT
    compare_points 48090
    PASS: same-clock timing exceptions, func
    PASS: same-clock timing exceptions, shift

Each of their self-tests caught its broken input. The sign-off command's summary::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 44 s
    PASS  crossings    6 of 6 items passed, 212 s
    PASS  slack        39 of 39 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  mutants      2 of 2 items passed, 825 s
    PASS  rtl          7 of 7 items passed, 959 s
    PASS  ir           2 of 2 items passed, 978 s
    PASS  lvs          12 of 12 items passed, 1407 s
    PASS  drc          3 of 3 items passed, 1540 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... die_area_um2=3.789e+06 core_area_um2=3.712e+06 cell_area_um2=9.4274e+05 wire_length_um=3.0532e+06
      power_mw=61.777 period_ns=8.333 setup_slack_ns=1.0071 hold_slack_ns=0.068839 timed_endpoints=40448
      exceptions=14 excepted_endpoints=3620 max_delays_ns=8.333
    SIGNOFF PASS hds_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goal of the locked limits holds: ``die_area_um2 3.789e+06 (at most 3.789e+06)``, the frozen die of 3,870.24 x 979.02 um (3,789,042 um2). Its notes say what the checks left out:

- ``drc``: the kit's extra rules were not run, since ``extra_rules`` is false over 10,000 cells, and density was not checked. The SRAM macros are black boxes in DRC and LVS.
- ``routing``: nets with a non-default rule were held to the LEF's spacing, not to that rule's.
- ``rtl``: 48 of 30,043 compare points rest on 20,000 random cycles.
- ``crossings``: mode ``shift`` was not searched, and the reset crossing in shift is listed with a reason and not verified.
- ``ir``: static, with ideal supplies on the 51 TopMetal1 pin shapes of each net.
- ``mutants``: survivors 29 and 99, both proved to change no output (Mutant survivors).

Per scene, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup slack func, ns
     - +1.007
     - +2.712
     - +3.378
   * - setup slack shift, ns
     - +3.066
     - +5.089
     - +6.217
   * - hold slack func, ns
     - +0.241
     - +0.137
     - +0.069
   * - hold slack shift, ns
     - +0.241
     - +0.137
     - +0.069

``release-2``
-------------

The release run judges the same build by the release bars, with nothing allowed open, and writes ``"release": true`` with the verdict PASS and no check left out in its ``report.json``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 58 s
    PASS  gatesim      22 of 22 items passed, 619 s
    PASS  rtl          7 of 7 items passed, 979 s
    PASS  ir           2 of 2 items passed, 997 s
    PASS  lvs          12 of 12 items passed, 1312 s
    PASS  drc          3 of 3 items passed, 1412 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hds_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``signoff-8``.

Not run in these runs: the kit's extra DRC rules (run ``drc-extra-2``, see Extra DRC rules), the density rules and any metal fill.
