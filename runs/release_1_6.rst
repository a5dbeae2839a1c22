Release 1.6: a derivative for a 3 mm slot
==========================================

Release 1.6 lays out the design of release 1.5 a second time, as level ``hds_top_3mm``, in an outline for a slot 3.07 mm wide (specification, Release 1.6: a derivative for a 3 mm slot). The RTL, the bench, the model, the constraints of both modes, the clocks, the register map, the pins and their order on each edge and every target are those of release 1.5. The trunk builds both levels from one checkout and one synthesized netlist, and ``make signoff`` signs off both. This record gives the outline, the first placement with its unit regions and path lengths, the stages, the schedule, the congestion along the pin edges and channels, power and IR drop at both activities, the cells, the sign-off lines and what failed or went unchecked, with the strip's figures from the same run beside them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - ``trial-3mm``
     - ``signoff run signoff/hds_top_3mm.toml --only`` with every check but the design's own (lock, gate-level runs, logic, layout, decks and timing) on a development build of the new level: 24 checks passed, and ``goals`` failed only for want of the bench's figure, which that run left out
   * - ``signoff-16``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 1e0708d into an empty build folder: every own check of both levels and of the design passed, SIGNOFF PASS ``hds_top_150`` (30 checks) and SIGNOFF PASS ``hds_top_3mm`` (30 checks), the census after them passed (5,508 s)
   * - ``drc-extra-8``
     - the kit's extra DRC rules on the GDS of ``hds_top_3mm`` from ``signoff-16``, outside ``make signoff``, started while ``signoff-16`` ran its own checks (``runs/extra_drc.rst``)
   * - ``equivalence-3mm-1``
     - ``make equivalence LEVEL=hds_top_3mm`` on the build of ``signoff-16``: the RTL against the synthesized netlist and that against the placed netlist of the new level, both equivalent (17 s)
   * - ``first-placement-1``
     - ``make first-placement`` for both levels on the build of ``signoff-16``
   * - ``release-8``
     - ``signoff run signoff/hds_top_150.toml --release --out build/signoff-release-150`` on the build of ``signoff-16``, the checkout at ed8ce7c with the recorded figures: SIGNOFF PASS by the release bars, 31 checks, ``lock`` and ``record`` included (931 s)
   * - ``release-9``
     - ``signoff run signoff/hds_top_3mm.toml --release --out build/signoff-release-3mm`` on the same build and checkout, after ``release-8``: SIGNOFF PASS by the release bars, 31 checks, ``lock`` and ``record`` included (917 s)
   * - ``bist-power-2``, ``bist-power-3``
     - ``make signoff-bist-power LEVEL=hds_top_3mm`` and ``make signoff-bist-power`` on the build of ``signoff-16``: sign-off's power and IR checks at the self-test's activity, both PASS
   * - ``bench-alone-2``
     - ``signoff run signoff/hds_top_150.toml --only lock,design,bench`` on 1e0708d alone on the machine: the twelve runs took 51 s in all, 26 s of wall time
   * - ``ci-9869786``
     - ``.ci/run`` on a clean clone of 9869786, the records of this release, with an empty HOME and alone on the machine: passed in 817 s, with the placement, early check and floorplan check of ``hds_top_3mm`` beside the strip's

The strip's layout did not change. ``make strip-compare``, part of ``make signoff``, rebuilt release 1.5 from its sign-off commit 6655502 in the build folder and compared: the finished DEF and netlist of ``signoff-16`` equal those of release 1.5 byte for byte (sha256 2985c06cecfb... and 006a58e14627...), and the GDS is equal record by record with the dates of its library and structure records set aside. Its self-test sees a moved cell and a changed shape fail and changed dates pass.

Outline
-------

The core's width is that of the north row with its channels: four slices of 702.83 um, 20 um at each end, 40 um between O0 and O1 and 70 um for each record channel. Each macro step rounds up to the 0.48 um site grid, so the row takes 3,032.59 um and the core 3,032.64 um. The height holds the release 1.5 netlist's 839,674 um2 of cells and 1,218,037 um2 of macros at 52% in whole rows of 3.78 um: 346 rows, 1,307.88 um. The floorplan stage computes both and holds the outline frozen in the level's settings. ``make check-floorplan LEVEL=hds_top_3mm`` holds the width, the start within one row of 52%, the die under its ceiling, each channel against its pins, the band macros' depth, orientation and clearances, and the pin order of the strip on the south and north edges, and its self-test breaks each item once.

.. list-table::
   :header-rows: 1

   * - figure (``signoff-16``)
     - ``hds_top_3mm``
     - ``hds_top_150``
   * - core
     - 3,032.64 x 1,307.88 um, 346 rows
     - 3,851.04 x 963.90 um
   * - die
     - 3,051.84 x 1,323.00 um, 4,037,584 um2 (ceiling 4,045,000)
     - 3,870.24 x 979.02 um, 3,789,042 um2
   * - aspect
     - 2.32
     - 4.00
   * - starting utilization
     - 51.9%
     - 55.4%
   * - logic band between the rows
     - 951.1 um
     - 552.8 um
   * - placed utilization at the place stage
     - 57.1%
     - 61.2%

Macro places
------------

The south row is centred with 40 um channels. The run store stands off P1's pin edge by the channel-1 tile's placed area in release 1.5 (63,100 um2) over P1's width at the placement density of 0.60, 153.4 um, rounded up to whole rows. Centred over P1 it would have reached 31 um into the x span of the defect record channel, so the floorplan moved it west of that channel by the 10 um halo. The table stands off O2's pin edge by 100 um, since the slice tile's area needs only 95.2 um. Neither lies over a record channel or the centre channel, which is the clock trunk's lane.

.. list-table::
   :header-rows: 1

   * - macro
     - lower left, um
     - orientation
     - note
   * - P0 to P3 (``u_ch0.u_prof`` .. ``u_ch3.u_prof``)
     - (95.04, 7.56), (820.80, 7.56), (1546.56, 7.56), (2272.32, 7.56)
     - MX
     - channels 40.27 um, ends 85.44 and 84.43 um
   * - O0 to O3 (``u_obj0.u_rec`` .. ``u_obj3.u_rec``)
     - (29.76, 1178.47), (772.80, 1178.47), (1546.08, 1178.47), (2319.36, 1178.47)
     - R0
     - ends 20.16 and 20.05 um, channels 40.21, 70.45 (defect) and 70.45 um (haze)
   * - RS (``u_group.u_store``)
     - (780.00, 381.78)
     - MX
     - 154.45 um above P1's pin edge, 10.14 um west of the defect channel
   * - TBL (``u_class.u_tbl``)
     - (1689.60, 884.52)
     - R0
     - 102.61 um below O2's pin edge, under O2 alone

First placement
---------------

The unit regions are those of the plan, measured on the first placement of ``signoff-16`` (``make first-placement LEVEL=hds_top_3mm``). Each channel tile lies over its profile and each slice tile under its slice, as deep as its placed area in release 1.5 at the density. The centre region lies about the core's centre line between them, as wide as the centre units' area and the band macros in it need. The placer has no fences, so the table gives the share of each unit's cells that fell inside its region and the cells of other units that took room in it. Cells are given to a unit by the names that synthesis keeps, which cover the registers and macros but not the flattened logic.

.. list-table::
   :header-rows: 1

   * - region
     - box, um
     - own cells inside
     - other units' cells in it, um2
   * - channel tiles 0 to 3
     - over P0 to P3, y 227.3 to 380.3 or 380.7
     - 48.3%, 70.3%, 40.7%, 50.1%
     - 0, 254, 11,242 (channels 0, 1 and 3, run builder), 4,826 (channel 2)
   * - slice tiles 0 to 3
     - under O0 to O3, y 1078.5 to 1178.5
     - 45.0%, 47.6%, 49.4%, 46.4%
     - 64, 13,780 (classifier), 9,907 (classifier, slice 3), 8,827 (classifier)
   * - centre units (run builder, grouper, classifier, self-test sequencer)
     - x 737.3 to 2314.6, y 380.7 to 1078.5
     - 47.7%
     - 63,919 (channel tiles 33,843, slice tiles 30,076)

The classifier gave way upward into the tiles of slices 1 to 3, 8,800 to 13,700 um2 each (13% to 20% of a slice tile), and the channel-2 tile took 11,242 um2 of other units (11%), where the channels' residual registers meet the run builder beside the centre channel. The centre region in turn holds 63,919 um2 of tile cells. No tile region was squeezed by a band macro: the run store keeps 154 um from P1's pin edge and the table 103 um from O2's.

Long paths at the first placement, with ideal clocks and placement estimates (``path_lengths.tsv``), beside the strip's from the same run:

.. list-table::
   :header-rows: 1

   * - paths
     - ``hds_top_3mm`` longest / median um, worst slack ns
     - ``hds_top_150`` longest / median um, worst slack ns
   * - residual transport, channels to run builder
     - 1,183 / 232, -0.155
     - 774 / 48, -0.019
   * - run store inputs
     - 1,058 / 202, +4.920
     - 1,659 / 176, +3.220
   * - run store read to its capture register
     - 54 / 13, -0.838
     - 25 / 13, -0.820
   * - table inputs
     - 482 / 201, +5.081
     - 618 / 316, +5.172
   * - table read to its capture register
     - 50 / 21, -0.653
     - 36 / 21, -0.645
   * - slice broadcast
     - 2,494 / 43, +1.113
     - 3,234 / 40, +1.727
   * - slices to classifier
     - 1,001 / 76, +0.959
     - 1,568 / 61, +0.316
   * - defect records to their pins
     - 1,071 / 275, +1.424
     - 540 / 329, +1.738
   * - haze records to their pins
     - 796 / 765, -0.040
     - 1,066 / 1,027, -0.136
   * - south inputs to their registers
     - 1,344 / 395, +0.135
     - 2,108 / 452, +0.203
   * - self-test stream
     - 1,052 / 154, +1.880
     - 711 / 142, +0.904

The band shortens the broadcast to the slices, the slices' path to the classifier, the run store's inputs and the south inputs, as the plan expected, and lengthens the residual transport and the defect records, because the run builder and the classifier spread across the wider centre region. Every one of these paths keeps its register stage. The negative slacks at this point are the macro reads before the schedule, which sets their clocks, and two paths within 0.16 ns that the tree's port budgets and repair close: after the tree and the schedule the placed estimate was +0.270 ns, within 5% of the period before the first route.

Stages
------

Figures of ``signoff-16`` at the slow corner in ``func`` with OCV and uncertainty, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - stage
     - ``hds_top_3mm``
     - ``hds_top_150``
   * - place: cells, utilization, setup WNS / TNS (ideal clocks)
     - 48,486, 57.1%, -0.838 / -151.6 ns
     - 49,110, 61.2%, -0.820 / -180.8 ns
   * - tree, schedule and repair (placement estimate)
     - setup +0.270 ns, hold +0.030 ns, 307 hold cells
     - setup +0.258 ns, hold +0.030 ns, 593 hold cells
   * - global route
     - no congestion marker, setup +0.162 ns, hold +0.016 ns
     - no congestion marker, setup +0.224 ns, hold +0.007 ns
   * - detailed route
     - setup +0.205 ns, hold +0.010 ns, 0 markers, 0 antenna faults
     - setup +0.250 ns, hold -0.002 ns, 0 markers, 0 antenna faults
   * - ECO stage
     - three rounds: setup +0.103 ns, hold +0.072 ns
     - one round: setup +0.248 ns, hold +0.070 ns
   * - finished
     - 54,641 placed cells, 0 markers
     - 52,729 placed cells, 0 markers
   * - sign-off ``slack``
     - setup +0.156 ns ``func``, +2.415 ns ``shift``; hold +0.066 ns fast, +0.245 ns slow
     - setup +0.246 ns ``func``, +2.176 ns ``shift``; hold +0.043 ns fast, +0.190 ns slow

Three changes of the flow apply to ``hds_top_3mm`` alone, each a setting of its level, so that the strip's layout stays as it was. The self-test registers that global placement moves into their collar boxes go 20 um inside, where the strip's go 10 um, because the place stage had moved one of the table's collar registers 10.7 um outside its box. Metal3 keeps 0.4 of its tracks back in the global route, not 0.5, because the route stayed one track over in one to three gcells at the table's west pin corner, where the classifier's and the collar's nets meet the traffic that passes under the table. And a tie cell whose loads legalization takes over 40 um away moves to their centre, or gives the far loads a tie cell of their own, at the end of the place and tree repair stages and in each ECO round (41 moved and 9 added at placement, 18 and 4 after the tree, 6 or 7 moved in each ECO round), because the repairs in the crowded band under the table took tied pins up to 79 um from their tie cells against the check's 50 um. The tie cells left over 40 um start an ECO round, which is why that stage ran its three rounds and gave up 0.1 ns of setup that it had no need to take.

Clock tree and schedule
-----------------------

``clk_core`` enters in the centre channel, and the lane north of it between P1 and P2 is kept clear of the band macros (``make check-floorplan``). Where the tree builder ran its trunk within the band was not measured. At the first tree, on placement estimates (the schedule stage's ``rounds.txt``), every group lay within 44 ps of its plan, the run store's early tap at -1.038 ns and the table's at -1.014 ns, with the unscheduled median at 2.336 ns. On the routed layout of ``signoff-16`` (``make check-clock-tree``, ``make check-schedule``, ``runs/skew_schedule_3mm.tsv``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``hds_top_3mm``
     - ``hds_top_150``
   * - median insertion delay of the unscheduled clk_core registers
     - 2.392 ns
     - 2.550 ns
   * - skew among them
     - 0.341 ns
     - 0.364 ns
   * - macro groups, planned -1.0 ns (profiles, run store, table)
     - -1.036 to -0.984 ns
     - -1.043 to -0.956 ns
   * - slices, planned -0.5 ns
     - -0.508 to -0.468 ns
     - within 44 ps of plan
   * - capture registers, planned +0.3 ns
     - +0.261 to +0.327 ns
     - within 44 ps of plan
   * - filter state, planned +0.25, +0.3, +0.25 and 0.0 ns
     - +0.271, +0.360, +0.296, +0.022 ns
     - planned +0.3, 0.0, +0.1, +0.15 ns, within 44 ps
   * - forward sums, planned +0.4 ns
     - +0.359 to +0.397 ns
     - within 44 ps of plan
   * - worst miss of a group, and of a macro clock pin
     - +0.060 ns (filter state of channel 1); every one of the 56 macro clock pins within 100 ps
     - +0.044 ns; every macro clock pin within 100 ps
   * - hold buffers
     - 2.18% of the standard-cell area
     - 1.32%

The loop groups' offsets come from this outline's placed timing (``make loop-slack LEVEL=hds_top_3mm`` on the integration build): the filter state of channels 0 to 3 had 0.11, 0.09, 0.26 and 0.36 ns of setup slack in and 0.62, 0.71, 0.77 and 0.38 ns out, which the offsets balance, and the forward sums keep +0.4 ns as in release 1.5. Every offset lies within 1.2 ns of the median.

Congestion along the pin edges and channels
-------------------------------------------

The global route of both levels in ``signoff-16`` ended with no congestion marker. ``make congestion-global-route`` on each level's global-route placement of that build gives the use of the 7.2 um tiles within 80 um of each macro's pin edge, in each pin channel over its row's height, and in the clock trunk's lane across the band (``hds_top_3mm``):

.. list-table::
   :header-rows: 1

   * - band
     - ``hds_top_3mm`` mean / 90th percentile / highest
     - ``hds_top_150`` mean / 90th percentile / highest
   * - profile pin edges P0 to P3
     - 57.1% to 63.3% / 70.6% to 73.5% / 88.2% to 96.7%
     - 60.4% to 62.2% / 73.3% to 73.5% / 90.0% to 96.7%
   * - slice pin edges O0 to O3
     - 57.8% to 69.7% / 80.0% to 91.2% (O2) / 100%
     - 58.9% to 65.7% / 83.3% to 90.0% / 100%
   * - run store pin edge
     - 78.5% / 88.2% / 100%
     - 58.1% / 73.5% / 100%
   * - table pin edge
     - 74.2% / 94.1% / 100%
     - 67.3% / 79.4% / 93.3%
   * - sample channels P0-P1 and P2-P3
     - 67.6% and 71.4% / 76.7% and 100% / 76.7% and 100%
     - 64.6% and 72.5% / 66.7% and 100% / 66.7% and 100%
   * - centre sample channel (angle, valid, strobe, clock)
     - 67.0% / 100% / 100%
     - two channels beside the run store: 54.4% and 50.3% / 60.0% and 55.9%
   * - defect record channel
     - 71.0% / 73.3% / 100%
     - 58.3% / 73.3% / 100% (beside the table)
   * - haze record channel
     - 68.3% / 73.3% / 76.7%
     - 55.0% / 63.3% / 91.2% (beside the table)
   * - clock trunk lane, south row to north row
     - 64.2% / 76.5% / 88.2%
     - 
   * - layers Metal2 / Metal3 / Metal4 / Metal5
     - 43.0% / 36.3% / 16.1% / 13.7%, no overflow
     - 44.7% / 44.9% / 15.0% / 21.0%, no overflow

The band macros' pin edges are the busiest of the new level: the run store's and the table's collars, capture registers and the centre units' logic share the tiles along them, and the traffic that passes between the channel tiles and the centre crosses there too. The table's west pin corner is where earlier builds of this level overflowed by one track before Metal3 kept 0.4 of its tracks back in place of 0.5 (Stages). No record channel or the trunk lane lies under a band macro, and the record channels run at the strip's 90th percentile. Detailed routing ended with no marker on both levels.

Power and IR drop
-----------------

Sign-off's own power and IR checks at the typical corner, at the workload's activity in ``signoff-16`` and at the self-test's activity (``make signoff-bist-power``, ``-D window=bist``) on the same build:

.. list-table::
   :header-rows: 1

   * - figure, typical corner
     - ``hds_top_3mm``
     - ``hds_top_150``
   * - workload power (``signoff-16``)
     - 72.8 mW: flip-flops 31.1, macros 22.7, clock 16.2, logic 2.8 mW
     - 72.5 mW: flip-flops 31.0, macros 22.7, clock 16.1, logic 2.8 mW
   * - static drop, workload (``signoff-16``)
     - VDD 0.093% (1.11 mV), VSS 0.073% (0.87 mV)
     - VDD 0.078% (0.93 mV), VSS 0.077% (0.92 mV)
   * - self-test power over its 67,850 ns
     - 100.7 mW, 6,830 nJ: flip-flops 47.4, macros 25.1, clock 20.9, logic 7.2 mW (``bist-power-2``)
     - 100.0 mW, 6,785 nJ: flip-flops 47.3, macros 25.1, clock 20.6, logic 7.0 mW (``bist-power-3``)
   * - static drop, self-test
     - VDD 0.103% (1.24 mV), VSS 0.118% (1.41 mV) (``bist-power-2``)
     - VDD 0.095% (1.14 mV), VSS 0.082% (0.98 mV) (``bist-power-3``)

Every rail stays far under the 3% of the requirements. The new level has 40 supply pin shapes a rail on TopMetal1 against the strip's 51, since its die is narrower, and its worst points lie along the south row at the self-test's activity, where all ten macros work in every cycle. ``bist-power-3`` repeats the strip's figures of ``bist-power-1`` on the layout of ``signoff-16``.

Cells and spares
----------------

Both levels place the same synthesized netlist (41,086 cells, 11,145 flip-flops). ``hds_top_3mm`` finishes with 54,641 placed cells and 1,129,928 um2 of standard cells against the strip's 52,729 and 1,118,806 um2. Most of the difference comes from the ECO stage, whose three rounds added 20,749 um2 against the strip's one round's 8,647 um2, mostly hold buffers: the census of the new level (``make census LEVEL=hds_top_3mm`` on the build of ``signoff-16``, ``runs/census_1_6``) counts 3,116 hold buffers of 24,603 um2 against the strip's 1,338 of 14,749 um2 (``runs/census_1_5``). The tie repair added 13 tie cells (1,804 in all against 1,779). The estimate of 31,000 placed cells is far off on both levels, as it was for release 1.5.

The 48 spare clusters stand in three staggered rows of 16 across the band, and the six places that fell on the run store or the table moved beside it. ``make check-spares LEVEL=hds_top_3mm`` finds every flip-flop within 189.9 um of a cluster (``u_class.u_tbl_bist.first[6]``), against 200 um, and the clusters take 1.18% of the standard-cell area (``doc/spares_3mm.rst``). The strip keeps its 40 clusters, worst 176.4 um.

The tie cells hold every constant pin within 45.5 um (``make check-constants``), eight pins each at most. The eight scan chains hold 1,536 or 1,537 clk_core flip-flops and 387 clk_apb ones, and the scan shift passes through each on the finished netlist. The four-state reset check, the equivalence of the finished netlist with the placed one, the written SDC views, the timing exceptions, clock latency and the pin table's self-test pass on both levels in ``signoff-16``.

Sign-off
--------

``signoff-16``, ``hds_top_3mm`` (a selection of its lines, in its order)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  slack        39 of 39 items passed, 102 s
    PASS  clocks       16 of 16 items passed, 231 s
    PASS  power        4 of 4 items passed, 460 s
    PASS  routing      6 of 6 items passed, 463 s
    PASS  ir           2 of 2 items passed, 573 s
    PASS  lvs          12 of 12 items passed, 672 s
    PASS  drc          3 of 3 items passed, 719 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 195 s
    figures: ... die_area_um2=4.0376e+06 core_area_um2=2.82e+06 cell_area_um2=1.1299e+06 wire_length_um=3.6577e+06 power_mw=72.792 period_ns=6.667 setup_slack_ns=0.15607 hold_slack_ns=0.065551 timed_endpoints=52216 exceptions=14 excepted_endpoints=5814 max_delays_ns=16.667
    SIGNOFF PASS hds_top_3mm: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff-16``, ``hds_top_150``::

    figures: ... die_area_um2=3.789e+06 core_area_um2=3.712e+06 cell_area_um2=1.1188e+06 wire_length_um=3.7266e+06 power_mw=72.529 period_ns=6.667 setup_slack_ns=0.24591 hold_slack_ns=0.04267 timed_endpoints=52216 exceptions=14 excepted_endpoints=5814 max_delays_ns=16.667
    SIGNOFF PASS hds_top_150: 30 passed; not applicable: frozen, rebuilt, levels, record

``release-9``, ``hds_top_3mm``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hds_top_3mm: 31 passed; not applicable: frozen, rebuilt, levels

``release-8``, ``hds_top_150``::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hds_top_150: 31 passed; not applicable: frozen, rebuilt, levels

Sign-off reports a core area of 2,819,991 um2 and 83.3% utilization for ``hds_top_3mm``, where the strip reports its whole core. It counts the rows' box, and the new level has no rows at the south row's ends, whose 85 um less the macro halo falls short of the shortest row that the floorplan keeps.

Layout
------

.. image:: layout_3mm.png

The finished layout of ``hds_top_3mm`` (``make readme-picture LEVEL=hds_top_3mm`` on the build of ``signoff-16``): the profiles along the south edge, the slices along the north edge, the run store in the band over P1 and the table under O2, the APB pins on the west edge.

What failed or went unchecked
-----------------------------

- The placed estimate of 31,000 cells is missed on both levels (54,641 and 52,729).
- The unit regions are measured, not enforced: the placer has no fences, and under half of most units' named cells lie in their region.
- The ECO stage of ``hds_top_3mm`` runs its three rounds because the tie cells move after each round's repair, and gives up 0.1 ns of setup that it did not need to take. The tie repair is a level setting and a workaround for the crowding under the table, not a change of the tie stage.
- ``make signoff`` does not run the equivalence of the placed netlist with the RTL on either level. CI runs it for the strip, and it ran once for ``hds_top_3mm`` on the build of ``signoff-16`` (``equivalence-3mm-1``).
- CI runs the floorplan check of ``hds_top_3mm`` without its self-test, which takes six minutes and runs in ``make signoff``.
- The strip's pins are held to release 1.1's by ``make pin-table-unchanged``. The new level's pins are held only by their sides and their order along each edge (``make check-floorplan``), and its pin table ``doc/pins_3mm.rst`` was written from its abstract.
- The kit's extra DRC rules run outside ``make signoff`` (``drc-extra-8``). The block has no metal fill, and the density rules were not run.
- IR drop is measured with every TopMetal1 pin of the block as an ideal source.
