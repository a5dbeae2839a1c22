ECO 1: minimum residual
=======================

Release 1.1 adds the registers ``MINRES0`` .. ``MINRES3``, so that a channel flags only when its residual also exceeds its minimum residual (specification, Release 1.1: minimum residual). The change is an all-layer functional ECO on the routed database of release 1.0, whose RTL, bench, constraints and flow stay as released. The figures below come from run ``signoff-9``, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 8bbfe47 into an empty build folder, which built release 1.0, then the ECO on its database, and ran sign-off on both levels. The same stages run earlier in the working build gave byte for byte the same routed DEF of both levels.

Netlist
-------

The patched copy was synthesized with the released script (39,018 cells against 37,935 for release 1.0). The two synthesized netlists differ in structure at 3,755 of their 30,144 common compare points, spread over every unit, because synthesis mapped the whole design again. ``eco1-changes`` therefore compared those cones by value: 1,189 are equal on every value of their leaves, 2,545 on 65,536 random words, and 21 differ. The 21 are exactly the registers that the RTL change touches::

    changed 21
      u_apb.cfg_changed$_DFF_PP0_ D
      u_apb.prdata[0]$_DFFE_PP0P_ D
      ...
      u_runb.flag4[3]$_DFF_PP0_ D
    new 324
    removed 0

The random comparison is no proof, so the edited netlist is proved against the fresh synthesis before any placement:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - fresh cone cells copied
     - 845 (214 nets of the fresh cones taken from nets of the routed design with the same value)
   * - cells added by the edit
     - 1,297: 324 scan flip-flops (128 on clk_apb, 196 on clk_core), 128 tie cells, 845 gates
   * - cells removed
     - 63, the old cones' gates and two repair buffers, which drive nothing after the edit
   * - equivalence with the fresh synthesis
     - EQUIVALENT, 31,108 compare points (164 outputs, 27,996 register pins, 2,948 macro pins), 3.6 s
   * - self-test
     - ``eco1_31171_`` changed from o21ai to a21oi: not equivalent at ``u_apb.prdata[0]``

The estimate of about 900 cells left out 560 cells of per-bit load multiplexers (302 a22oi and 258 inverters for the 256 bits with an enable) and the 128 tie cells on the reset pins of the flip-flops without reset.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - place
     - 119,394 fill cells out; 1,297 new cells legalized, median 9.8 um and at most 163 um from the mean of their pins (the crowded APB end); no start cell moved
   * - clock
     - 321 new flip-flops on 54 new leaf buffers and 3 on existing leaves, 2 branch buffers; new clk_core flip-flops -0.058 to +0.076 ns from the median arrival (estimate); new clock slew at most 0.092 ns against the start's 0.141 ns
   * - scan
     - 180 insertion points; chains 0 to 7 from 1,246, 1,245, 1,246, 1,245, 1,246, 1,245, 1,245 and 259 flip-flops to 1,345, 1,285, 1,283, 1,263, 1,247, 1,246, 1,245 and 387
   * - repair
     - 314 buffers; setup +0.530 ns, hold +0.040 ns fast (estimates); no start cell resized
   * - route
     - 2,394 nets rerouted incrementally; no overflow; router DRC 0, antennas 0
   * - finish
     - setup +0.694 ns slow, hold +0.063 ns fast, shift setup +2.494 ns; 51,239 cells (1,654 added, 63 removed, none moved or resized)

``runs/eco1_cells.png`` (``make eco1-picture``) shows where the added cells lie: flip-flops red, logic yellow, clock buffers blue and repair buffers green. Most sit at the west end, where the APB registers and the crossing are, and along the band to the channel tiles and the run builder.

Each stage stops on a failure of its own kind, and ``make eco1-layout-selftest`` (run on the working build at f917faf, outside ``make signoff``) shows it on a broken input made for each::

    caught: moved_start (place: the netlist moved 1 and resized 0 start cells)
    caught: open_clock (clock: new flop u_apb.cfg\[100\]$_DFFE_PP0P_ has no clock)
    caught: crowded_leaf (clock: 1 clock nets over 8 loads, first clknet_leaf_8_clk_core)
    caught: broken_chain (scan: chain 3 forks or breaks after 0 flops (0 pins reached))
    caught: slow_path (repair: slow misses, setup -7.619 ns, hold 0.202 ns)
    caught: blocked_pins (route: global route overflow at 85 places, see build/hds_top_eco1/selftest/blocked_pins/route/congestion.rpt)
    caught: blocked_access (route: 11 router markers and 0 wiring faults, see build/hds_top_eco1/selftest/blocked_access/route/drc.rpt)
    caught: dull_clock (finish: clock slew 0.081 ns at u_obj1.fwd_rec[16]$_DFF_P_/CLK, over 0.05 ns)

The last case lowers the limit rather than breaking the clock, and two of the clock stage's stops (a new flip-flop more than 0.2 ns from the median, and a new clock edge duller than the start's worst) have not been seen to fire.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-8)
     - release 1.1 (signoff-9)
   * - clk_core median insertion delay
     - 2.251 ns
     - 2.269 ns
   * - skew among unscheduled clk_core flip-flops
     - 0.247 ns
     - 0.241 ns
   * - worst schedule error
     - 48 ps
     - 48 ps (``runs/skew_schedule_eco1.tsv``)
   * - hold buffers
     - 1.81%
     - 1.75%
   * - scan chains
     - 7 x 1,245 to 1,246, and 259
     - 1,245 to 1,345, and 387
   * - cells after finish
     - 49,648
     - 51,239

Sign-off
--------

``signoff-9`` ran 65 minutes. Release 1.0 gave the figures of ``signoff-8`` again (SIGNOFF PASS, 28 checks; ``lock`` had no lock folder beside the clone and ``record`` wrote the figures). The ECO's own checks all passed::

    median_insertion_delay_ns 2.269 (at most 3.0)
    skew_ns 0.241 (at most 0.6)
    hold_share_pct 1.75 (under 8.0)
    PASS: skew schedule
    verdict EQUIVALENT
    compare_points 31108
    caught: fault: eco1_31171_ sg13g2_o21ai_1 -> sg13g2_a21oi_1, drives D of u_apb.prdata[0]$_DFFE_PP0P_
    xcheck: 18564 core and 6188 apb cycles checked, 521 apb transfers, 3 defect and 92 haze records
    chain 0: 1345 flops, 2818 bits shifted through, pass
    chain 7: 387 flops, 2818 bits shifted through, pass

The reset check ran on the patched RTL and on the ECO's routed netlist, and the scan shift through all eight chains of that netlist, each with its self-test. Sign-off of the level ``hds_top_eco1``::

    PASS  frozen       5 of 5 items passed, 371 s
            note: placement: frozen.except allows 63 changes
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 903 s
    PASS  lvs          12 of 12 items passed, 1323 s
    PASS  drc          3 of 3 items passed, 1458 s
    SIGNOFF PASS hds_top_eco1: 30 passed; not applicable: lock, rebuilt, levels, record

The worst setup path is now a channel flag (``u_ch2.sel_w3`` to ``u_ch2.flag``, +0.808 ns, against +1.007 ns on a grouper path in 1.0), because the residual bits also drive the new compare. Shift setup is a recovery path from ``rst_core_n`` in both releases (to ``u_obj3.fwd_close`` in 1.0, to ``u_haze.rd_ptr[1]`` in 1.1). It fell from +3.066 to +2.381 ns, with the core reset tree now also driving the reset pins of 196 new flip-flops. Its cause was not traced further. Power rose from 61.8 to 63.8 mW, of which 0.6 mW is clock. The mutants that survive are the two of release 1.0, in files that the ECO does not change, so their proofs stand.

Release 1.1 was then signed off by the release bars on the same build (run ``release-3``, ``signoff run signoff/hds_top_eco1.toml --release``, with the checkout moved beside the lock folder and brought to commit bb04cc0, which adds only records)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 542 s
    PASS  faults       6 of 6 items passed, 107 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hds_top_eco1: 32 passed; not applicable: rebuilt, levels

CI (``.ci/run`` on a clean clone of bb04cc0, empty HOME) passed in 30 minutes beside that run, with the ECO's lock, design, bench, coverage and mutants, its early checks on the fresh synthesis and its twelve bench runs in the four-state simulator.

Failures on the way
-------------------

The first sign-off runs of single checks on the ECO's layout found three faults, each mended before ``signoff-9``:

- Sign-off could not read the netlist, because the new tie cells and clock buffers had the names of their nets (``Cannot add cell `\eco1_clock_branch0' because a signal with the same name was already created``). The clock buffers now take names of their own (``eco1_clkbuf_*``), and the place stage renames the tie nets and gives the new cells the start's form of name, with brackets escaped, which also lets OpenROAD match them to the SPEF.
- Clock slew at the typical corner was 173.67 ps at ``u_ch3.minres2[13]`` (limit 150 ps, 7 pins over), behind a new leaf buffer that drove flip-flops spread too wide. New leaves now drive flip-flops within 150 um of half perimeter, and the clock stage stops when a new flip-flop's clock slew exceeds the start's worst.
- The frozen table excepted the fill cells, which match no change, since the route stage puts the same fill back in the same sites.

Not checked
-----------

- The 2,545 cones found equal on random words are not proved equal by that step. The proof of the whole edited netlist against the fresh synthesis covers them.
- Chain 0 is 100 flip-flops longer than the others, so a shift takes about 8% longer.
- Scan enable and reset nets for the new flip-flops were chosen by distance and fanout room. Timing of both modes met, and no other check judges the choice.
- Start cells were held fixed through repair. Resizing them in place was allowed but never needed.
