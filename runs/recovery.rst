Release 1.2: area and power recovery
====================================

Release 1.2 is a full-layer revision of release 1.1 with the same function, registers, pins, outline, macro places, modes, clocks and limits. It was signed off in run ``signoff-11``, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit c6826c6 into an empty build folder, and by the release bars in run ``release-4`` on the same build.

The census (``scripts/census.py``, ``make census``) counts the cells after finish by class, their area and the workload power by group and unit, from the routed netlist and the instance power of the sign-off run. Release 1.1 was counted on a build of b43dc46, level ``hds_top_eco1``, whose sign-off passed (``runs/census_1_1``), and release 1.2 on the build of ``signoff-11`` (``runs/census_1_2``).

Causes and fixes
----------------

Constants. Release 1.1 held 2,537 tie cells and 1,496 buffers and inverters on constant nets, most of them inverter pairs that synthesis and repair had left on the reset pins of the 7,565 flip-flops without a reset. A stage after the scan stitch now removes every repeater on a constant net and gives every group of at most eight constant pins within 50 um a tie cell of its own. In ``signoff-11`` it replaced 2 tie cells and 1,952 repeaters by 1,582 tie cells. The check counts 1,742 with the 160 of the spare clusters, and a worst reach of 43.4 um::

    tie_cells 1742
    repeaters_on_constant_nets 0
    tie_fanout_max 8 (at most 8)
    tie_reach_max_um 43.4 (at most 50.0)
    PASS: constants of build/hds_top/finish/hds_top.def: every constant pin on a tie cell of at most 8 pins within 50.0 um, no buffer or inverter on a constant net

Clock gating. The census of release 1.1 found 100 register groups, 4,333 flip-flops, whose load enable was active in under a tenth of the workload's cycles. 2,864 of them were the FIFO entries, which were already gated. For some groups it took another select than the enable (the object table's child bits at 99.97%), so the list of groups to gate was read from the RTL's enables, and the census of release 1.2 confirms each one by the duty of the gate's own enable. Release 1.2 clocks 2,418 flip-flops through 355 new gates and drops their multiplexers (Clock-gated register groups, in the documentation). The registers that still load through a multiplexer under a tenth are of one or two flip-flops, where a gate cell is larger than the multiplexers, and each has its reason in that list. The flip-flops and the clock network took 43.4 mW of the workload power in release 1.1 and take 31.4 mW in release 1.2.

DR-17. The comparison of both synthesized netlists by reset (``make reset-compare``) found that the object number of the slice commands, which is also part of the run store's write data, had an asynchronous reset. It became a register of its own without reset. No other register gained or lost a reset::

    registers: 9301 before, 9301 after, 9301 in both
    gained a reset: 0, lost one: 0, changed kind: 0
    lost the reset on a macro address, data or mask pin: 8 (u_group.cmd_id[0] .. u_group.cmd_id[7])
    PASS: no register gained a reset, none lost one but on a macro address, data or mask pin, and no register there has one

Sizing. After setup repair at the clock-tree stage the flow gives spare slack to area and power, down to 0.6 ns of setup slack on placement estimates. In ``signoff-11`` that pass took back every move it tried and left the area at 926,307 um2. The setup repair before it had already sized 1,581 cells down and 2,047 up, and 98.6% of the logic gates of the finished netlist have the smallest drive of their function, so little is left to downsize. Func setup stays at +1.193 ns at the slow corner, well above the goal of +0.4 ns.

Spare cells. 40 clusters of 17 cells (two scan flip-flops, two each of nand2, nor2 and inv, one each of mux2, a21oi, o21ai, xor2 and buf_4, four tie cells) lie in two staggered rows along the logic band. A cluster takes 261.3 um2 and all 40 take 10,451 um2, 1.12% of the standard-cell area. Every flip-flop lies within 175.1 um of a cluster::

    PASS: names
    PASS: clusters and contents
    PASS: inputs on four ties a cluster, at most 8 pins each, within 50.0 um
    PASS: outputs open
    PASS: spares off the clock nets and the scan chains
    registers 9301, worst distance to a cluster 175.1 um (u_ch1.cap\[2\]$_DFF_P_)
    PASS: every register within 200.0 um of a cluster
    spare area 10450.9 um2 of 931635.6 um2, 1.12%
    PASS: spare area share

Scan chains. The seven clk_core chains hold 1,274 or 1,273 flip-flops and the clk_apb chain 387, against 1,245 to 1,345 in release 1.1. The scan shift check shifted through all eight in ``signoff-11``.

Clock tree. The first release run of release 1.2 (commit 46ff81c) stopped at the clock tree check with a skew of 0.930 ns. The tree builder had hung the gate of the object operands, 128 flip-flops, above the level of the tree that the flow holds back by 0.8 ns, so those registers came 0.8 ns early. The flow now gives each load above that level the same delay cells. Skew in ``signoff-11`` is 0.227 ns.

Census of cells and area
------------------------

Cells after finish by class and their area in um2. The total counts the ten SRAM macros, and fill, taps and spare cells follow it apart:

.. list-table::
   :header-rows: 1

   * - class
     - cells 1.1
     - cells 1.2
     - area 1.1
     - area 1.2
   * - flip-flops
     - 9,301
     - 9,301
     - 590,832
     - 591,113
   * - logic
     - 27,547
     - 22,843
     - 257,855
     - 220,193
   * - clock buffers and gates
     - 1,627
     - 2,167
     - 31,861
     - 48,296
   * - reset trees
     - 459
     - 385
     - 4,322
     - 2,850
   * - tie cells
     - 2,537
     - 1,582
     - 18,412
     - 11,482
   * - constant-net buffers
     - 1,496
     - 0
     - 10,286
     - 0
   * - hold buffers
     - 2,140
     - 523
     - 17,094
     - 5,024
   * - repair buffers
     - 4,261
     - 4,150
     - 30,533
     - 28,992
   * - port buffers
     - 309
     - 309
     - 2,758
     - 2,243
   * - scan enable tree
     - 1,548
     - 1,647
     - 10,333
     - 10,904
   * - antenna diodes
     - 14
     - 16
     - 76
     - 87
   * - SRAM macros
     - 10
     - 10
     - 1,218,037
     - 1,218,037
   * - total
     - 51,249
     - 42,933
     - 2,192,399
     - 2,139,222
   * - fill and tap
     - 117,427
     - 117,973
     - 1,333,330
     - 1,376,331
   * - spare cells
     - 0
     - 680
     - 0
     - 10,451

Power by group
--------------

Workload power at the typical corner in mW, from sign-off's instance report:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
   * - sequential
     - 31.19
     - 20.41
   * - combinational
     - 2.23
     - 2.11
   * - clock
     - 12.22
     - 11.01
   * - macro
     - 18.13
     - 18.13
   * - fill, tap and spare
     - 0.00
     - 0.00
   * - total
     - 63.76
     - 51.66

By unit, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
   * - u_group
     - 10.19
     - 3.04
   * - u_ch3
     - 7.55
     - 7.43
   * - u_ch1
     - 7.44
     - 7.37
   * - u_ch2
     - 7.43
     - 7.30
   * - u_ch0
     - 7.42
     - 7.48
   * - shared
     - 6.29
     - 6.02
   * - u_runb
     - 3.26
     - 1.83
   * - u_class
     - 3.22
     - 3.05
   * - u_cdc
     - 2.25
     - 0.42
   * - u_obj2
     - 1.99
     - 1.74
   * - u_obj3
     - 1.97
     - 1.85
   * - u_obj0
     - 1.95
     - 1.83
   * - u_obj1
     - 1.84
     - 1.62
   * - u_haze
     - 0.47
     - 0.49
   * - u_apb
     - 0.37
     - 0.04
   * - top
     - 0.11
     - 0.09
   * - u_mac_rst
     - 0.01
     - 0.01
   * - u_core_rst
     - 0.01
     - 0.01
   * - u_apb_rst
     - 0.00
     - 0.01
   * - none
     - 0.00
     - 0.00

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1 (``signoff-9``)
     - release 1.2 (``signoff-11``)
     - source
   * - setup, clk_core and clk_apb, func
     - >= 0; release 1.2 keeps +0.4 ns (goal)
     - +0.808 ns
     - +1.193 ns
     - sign-off ``slack``, ``goals``
   * - setup, shift
     - >= 0
     - +2.381 ns
     - +1.917 ns
     - sign-off ``slack``
   * - hold, both modes, slow and fast
     - >= 0
     - +0.067 ns (fast), +0.237 ns (slow)
     - +0.023 ns (fast), +0.199 ns (slow)
     - sign-off ``slack``
   * - clk_core median insertion delay
     - <= 3.0 ns
     - 2.269 ns
     - 2.355 ns
     - ``make check-clock-tree``
   * - skew among unscheduled clk_core flops
     - <= 0.6 ns
     - 0.241 ns
     - 0.227 ns
     - the same
   * - scheduled offsets
     - within 1.2 ns of the median, within 100 ps of plan
     - every group within 50 ps of plan
     - every group within 32 ps of plan (``runs/skew_schedule.tsv``)
     - ``make check-schedule``
   * - hold buffers
     - < 8% of standard-cell area
     - 1.75%
     - 0.54%
     - ``make check-hold-buffers``
   * - static IR drop per rail
     - < 3%
     - 0.069% (0.83 mV)
     - 0.056% (0.67 mV)
     - sign-off ``ir``
   * - die area (goal)
     - <= 3,789,043 um2
     - 3,789,042 um2
     - 3,789,042 um2, outline of release 1.1
     - sign-off ``goals``, ``make check-floorplan``
   * - sustained rate
     - >= 1.0 sets per cycle
     - 1.0000
     - 1.0000
     - bench ``workload``
   * - DRC, LVS
     - no marker
     - 0, pass (extra rules: 0 in ``drc-extra-3``)
     - 0, pass (extra rules: 0 in ``drc-extra-4``)
     - sign-off ``drc``, ``lvs``
   * - workload power (goal)
     - <= 60.6 mW, 5% below 63.8 mW
     - 63.8 mW
     - 51.7 mW
     - sign-off ``power``, typical corner
   * - cells after finish, spare cells, fill and taps apart
     - <= 47,239, 4,000 below 51,239
     - 51,239
     - 42,923
     - ``make census``
   * - pins, pin order, outline, macro places
     - those of release 1.1
     - 
     - unchanged
     - ``make pin-table-unchanged``, ``make check-floorplan``
   * - placed cells (estimate)
     - about 31,000
     - 
     - 43,603 placed at GROUP_WINDOW 2
     - flow, ``runs/group_window.rst``

Layout
------

.. image:: recovery.png

The routed layout of ``signoff-11`` (``make recovery-picture``), with the standard-cell density shaded green, the macros grey, the clock gates as cyan squares and the spare clusters as magenta frames.

Sign-off
--------

From ``signoff-11``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  bench        16 of 16 items passed, 142 s
    PASS  crossings    6 of 6 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 223 s
    PASS  parasitics   3 of 3 items passed, 268 s
    PASS  electrical   19 of 19 items passed, 270 s
    PASS  corners      12 of 12 items passed, 282 s
    PASS  slack        39 of 39 items passed, 283 s
    PASS  macros       15 of 15 items passed, 368 s
    PASS  exceptions   3 of 3 items passed, 533 s
    PASS  clocks       16 of 16 items passed, 534 s
    PASS  constrained  19 of 19 items passed, 534 s
    PASS  sdc          21 of 21 items passed, 606 s
    PASS  gatesim      24 of 24 items passed, 778 s
    PASS  routing      6 of 6 items passed, 872 s
    PASS  power        4 of 4 items passed, 928 s
    PASS  rtl          7 of 7 items passed, 943 s
    PASS  ir           2 of 2 items passed, 1049 s
    PASS  mutants      2 of 2 items passed, 1164 s
    PASS  lvs          12 of 12 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1467 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 169 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hds_top: 30 passed; not applicable: frozen, rebuilt, levels, record

What failed or went unchecked
-----------------------------

- Release runs that failed before ``signoff-11``, each on a clean checkout into an empty build folder and each fixed at its cause in a commit of its own:

  .. list-table::
     :header-rows: 1

     * - commit
       - where it stopped
       - cause and fix
     * - 46ff81c
       - ``make check-clock-tree``: skew 0.930 ns over 0.6
       - gates hung above the tree's delayed level (clock tree, above); 45e3858
     * - 45e3858
       - SIGNOFF PASS, then ``make gating-table-selftest``: no reason for ``u_group.prev_count`` and ``u_group.write_count``
       - the store counts load at a boundary or on their own step and had been left ungated; 8d1a86d gates them
     * - 8d1a86d
       - sign-off ``electrical``: ``apb_pwdata[0]`` meets logic with no buffer
       - setup repair had taken out the buffer that global placement had put on that port; 4383acc holds the port buffers. The next trial stopped at ``make check-schedule`` (object slice 1 forward sums 0.131 ns from plan), because the schedule stage swung between two taps; 7ddbf71 makes it try each tap once and go back to the best

- A trial of ``make table-reset-selftest`` did not catch the fault ``access_error_after_ack``. Its copy for the gated RTL had moved the error into the result register, which loads only when an access ends, where an acknowledge and a core seen down never meet. The fault again makes the error follow the core's state at the completion (2ae1e22), and is caught.
- Sign-off's mutant 91 holds the access result gate open. Sign-off set it aside by rule, without proof, and the table reset sweep does not catch it either (run ``mutant-91-probe``)::

    table reset run sweep on a copy of the RTL with result_gate_open
    not caught: result_gate_open

  The result registers reload with the same value in the cycle after an access ends, before the reply takes them, so no APB reply should change. This is reasoning, not a proof.
- An ``[[allow]]`` entry for the spare cells fails sign-off's ``structure`` check, because sign-off reports nothing on them to allow (run ``spare-allow-1``)::

    FAIL  structure    6 of 7 items passed, 16 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare*

  The configuration therefore names no spare cell, and ``make check-spares`` holds them.
- The sizing pass made no change in ``signoff-11`` (Sizing, above).
- The spare cells take 1.12% of the standard-cell area, not the plan's 2% (Spare cells, above).
- The census finds no load enable for 29 register groups of 227 flip-flops and took a wrong select for ``u_cdc.sets`` and ``u_haze.used``. Their reasons in the gating table are read from the RTL.
- CI took 26 minutes alone on the machine (run ``ci-7ddbf71``), over the aim of 20. The object number proof moved to ``make signoff``, and CI without it was not timed again.
- The kit's extra DRC rules ran outside ``make signoff`` on the GDS of ``signoff-11`` and found no marker (run ``drc-extra-4``, 1.8 hours, Extra DRC rules).
