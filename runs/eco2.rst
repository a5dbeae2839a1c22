Release 1.3: ECO 2, discard marking
===================================

Release 1.3 is release 1.2 with discard marking, made in the metal layers alone from the spare cells that release 1.2 carries (specification, Release 1.3: discard marking). Table word bit 27 becomes ``DISCARD``, an object classified by such a word gives no defect record, and ``STATUS`` bit 11 becomes the sticky flag ``DISCARDED``. It was signed off in run ``signoff-12``, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 5004ae3 into an empty build folder, which rebuilt release 1.2 and signed it off as before, then built the ECO on its routed database and signed off the level ``hds_top_eco2`` with every own check. Run ``release-5`` judged that level by the release bars on the same build.

The change
----------

The RTL patch (``eco/eco2/rtl.patch``) changes three registers, and ``make eco2-cones`` finds exactly those when it compares the synthesis of release 1.2 with that of the patched copy::

    PASS: changed u_cdc.hold[11]
    PASS: changed u_class.c6_valid
    PASS: new u_cdc.discarded

The edit stage (``make eco2-edit``) found every cell, net and pin of the change by query on the routed database of 1.2 and connected 12 spare cells of 4 clusters. The edited netlist was proved equal to the synthesis of the patched copy before any routing (``make eco2-equivalence``), 32,176 compare points with none open, and the route stage replayed the proved edits inside an incremental route::

    exit_code 0
    verdict EQUIVALENT
    compare_points 32176
    registers 9688

    cells_added 0
    nets_changed 30
    nets_rerouted 31
    drc_markers 0
    wiring_faults 0
    antennas 0

Frozen figures
--------------

Sign-off's frozen check compares the ECO's layout with the routed layout of release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 0
   * - cells removed
     - 0
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 31 (the 30 changed nets and one neighbour, ``u_class.c2_log_mid[0]``)
   * - new clock sinks
     - 1 (``spare9_flop_0`` on ``clknet_leaf_296_clk_core``, driven by ``clkbuf_leaf_296_clk_core``)

Masks that change
-----------------

The base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, which the frozen check holds. Wires and vias change on Metal1 to Metal5 and Via1 to Via4. Metal1 changes only by the landing shapes of Via1 cuts on cell pins. The plan aimed at Metal1 to Metal4. Six of the rerouted nets reach Metal5, among them the two long new nets ``ev_discard`` and ``eco2_flag_far``, although the route stage asks the router for Metal2 to Metal4 on the new nets. Four trials of the route stage (below) did not keep them off Metal5 without rerouting thousands of released nets.

Spare cells used
----------------

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
     - use
   * - spare30
     - ``spare30_buf_0``
     - repeater of ``u_class.word[27]``
   * - spare28
     - ``spare28_inv_0``, ``spare28_inv_1``, ``spare28_nor2_0``, ``spare28_nor2_1``, ``spare28_buf_0``
     - the C6 valid bit's next state, the discard event and its repeater
   * - spare9
     - ``spare9_flop_0``, ``spare9_nor2_0``, ``spare9_nor2_1``, ``spare9_buf_0``
     - the flag ``u_cdc.discarded``, its next state and the repeater of its output
   * - spare26
     - ``spare26_a21oi_0``, ``spare26_inv_0``
     - ``STATUS`` bit 11 in the held status register's value

The flip-flop takes its clock from the free-running leaf ``clknet_leaf_296_clk_core``, its reset from ``net13010`` of the core reset tree and its scan enable from ``net2181``, and joins chain 3 between ``u_runb.pos4[6]`` and ``u_runb.pos3[9]``, both sinks of the same leaf. Chain 3 grows to 1,274 flip-flops. No scan hop was short of hold before routing, so the inverter pairs held in reserve stayed unused. The spare check names the used cells, and the constants check lists the nine tie cells that the ECO freed of 22 pins (``make eco2-checks``).

.. image:: eco2.png

The picture (``make eco2-picture``) shows the macros in grey, the used spare cells in yellow with the flip-flop in red, the wires of the 12 new nets in white and those of the 19 released nets that changed in cyan.

Hold of the new paths
---------------------

The edit stage timed the new paths and the leaf's other sinks before routing, and ``make eco2-routed-paths`` timed them again on both routed layouts. Hold in ns at the fast corner, ``func`` (``shift`` gives the same figures):

.. list-table::
   :header-rows: 1

   * - end
     - release 1.2
     - 1.3, before routing
     - 1.3, routed
   * - ``spare9_flop_0/D`` (flag)
     -
     - +0.300
     - +0.280
   * - ``spare9_flop_0/SCD`` (scan hop in)
     -
     - +0.265
     - +0.246
   * - ``u_runb.pos3[9]/SCD`` (scan hop out)
     - +0.224
     - +0.244
     - +0.221
   * - ``u_class.c6_valid/D``
     - +0.177
     - +0.339
     - +0.292
   * - ``u_cdc.hold[11]/D``
     - +0.310
     - +0.412
     - +0.413
   * - worst other sink of the leaf (``u_runb.pos4[0]/SCD``)
     - +0.100
     - +0.084
     - +0.093

Targets
-------

Release 1.2 from ``signoff-11``, release 1.3 from ``signoff-12`` (level ``hds_top_eco2``), with the own checks of each run. The slow corner is 1.08 V, 125 C, with 5% OCV. The shift setup of release 1.2 was recorded earlier as +2.181 ns, which the report of ``signoff-11`` does not hold. That report, and the rebuild of release 1.2 in ``signoff-12``, give +1.917 ns.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2
     - release 1.3
   * - setup, func, slow
     - >= 0
     - +1.193 ns
     - +1.193 ns
   * - setup, shift, slow
     - >= 0
     - +1.917 ns
     - +1.917 ns
   * - hold, fast / slow
     - >= 0
     - +0.023 / +0.199 ns
     - +0.023 / +0.199 ns
   * - clk_core median insertion delay
     - <= 3.0 ns
     - 2.355 ns
     - 2.355 ns
   * - skew among unscheduled clk_core flops
     - <= 0.6 ns
     - 0.227 ns
     - 0.227 ns
   * - scheduled offsets against plan
     - within 100 ps
     - within 32 ps
     - within 32 ps
   * - hold buffers
     - < 8% of standard-cell area
     - 0.54%
     - 0.54%
   * - static IR drop
     - < 3% per rail
     - 0.056%
     - 0.056%
   * - die area
     - <= 3,789,043 um2
     - 3,789,042 um2
     - 3,789,042 um2
   * - sustained rate
     - >= 1.0 sets per cycle
     - 1.0000
     - 1.0000
   * - workload power, typical
     - (1.2: <= 60.6 mW)
     - 51.655 mW
     - 51.663 mW
   * - standard-cell area
     - 
     - 931,417 um2
     - 931,417 um2
   * - registers
     - 
     - 9,301
     - 9,302
   * - timed endpoints
     - 
     - 42,806
     - 42,812
   * - wire length
     - 
     - 2,927,780 um
     - 2,931,171 um
   * - DRC, LVS
     - no marker
     - 0, pass
     - 0, pass
   * - scan chains
     - within one flip-flop
     - 7 x 1,273 or 1,274, and 387
     - 7 x 1,273 or 1,274, and 387
   * - coverage, mutants
     - 
     - 100% lines, 99.4% branches, 30/30, 20/20
     - 100% lines, 99.5% branches, 30/30, 20/20

Sign-off
--------

``signoff-12`` ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 5004ae3 into an empty build folder, from 22:00 to 23:36. Release 1.2 passed first (``SIGNOFF PASS hds_top: 30 passed``), then the ECO's checks and its sign-off::

    PASS: changed u_cdc.hold[11]
    PASS: changed u_class.c6_valid
    PASS: new u_cdc.discarded
    caught: tests/faults/discard_sets_loss.patch (10 more registers, such as changed u_cdc.sets[0])
    verdict EQUIVALENT
    compare_points 50780
    spares used 12 of 520, 508 free
    ties_freed 9 (22 pins released, 0 ties left with no pin)
    median_insertion_delay_ns 2.355 (at most 3.0)
    skew_ns 0.227 (at most 0.6)
    hold_share_pct 0.54 (under 8.0)

    PASS  frozen       11 of 11 items passed, 375 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        39 of 39 items passed, 172 s
    PASS  gatesim      24 of 24 items passed, 657 s
    PASS  lvs          12 of 12 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1175 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 194 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hds_top_eco2: 31 passed; not applicable: rebuilt, levels, record

The locked bench of release 1.2 passed all twelve runs on the patched RTL and on the ECO's routed netlist (``make eco2-compat``), and both faulty copies of its self-test were caught. ``release-5`` then judged the level by the release bars on the same build::

    signoff run signoff/hds_top_eco2.toml --release --out build/signoff-release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 373 s
    PASS  slack        39 of 39 items passed, 199 s
    PASS  drc          3 of 3 items passed, 1114 s
    PASS  lvs          12 of 12 items passed, 1042 s
    PASS  faults       5 of 5 items passed, 118 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hds_top_eco2: 32 passed; not applicable: rebuilt, levels

The kit's extra DRC rules ran on the GDS of that build outside ``make signoff`` (``drc-extra-5``, Extra DRC rules in the records): PASS, 862 rules, no marker, in 5,927 s, on the GDS that ``signoff-12`` signed off (the same sha256 before and after it).

What failed or went unchecked
-----------------------------

- The first frozen check (``eco2-frozen-1``) listed Metal1 to Metal4 and Via1 to Via3 under ``layers`` as the layers that change. Sign-off holds the layers that the key names, so each of them failed. The table now names the layers held unchanged (TopVia1 to TopMetal2), and the changed ones stand in this record.
- The plan aimed at Metal1 to Metal4. The second frozen check (``eco2-frozen-2``) found new Via4 cuts and Metal5 wire on six nets. The route stage asks the router for Metal2 to Metal4 on the new nets, and four variants (``eco2-route-trials``) either left 6 to 15 nets on Metal5 or rerouted 4,940 released nets. None was kept.
- The router decides where an old connection is cut. Of the nets whose pins changed, 8 kept parts of their wires and 9, mostly the freed tie nets, were wired anew, and no check shows that each cut lies on the lowest layer that allows it.
- The first run ``discard`` (``eco2-bench-1``) failed at its sweep-start check, which allowed a discard to be recorded at most one cycle ahead of a drop. The plan takes the discard event at C5, two cycles ahead of the count of a drop at C6. The interface document now states that timing, and the check follows it (``eco2-bench-2``). The same run listed 13 bench runs, over sign-off's twelve, so ``discard`` now begins with the whole sequence of ``table`` and takes its place at the ECO level.
- A copy of the patched RTL without the core reset of ``DISCARDED`` passes the run ``discard`` (``discarded-no-reset``), because the clear sweep after every reset clears the flag before a status read can reach it. The four-state reset check does not see it either. Sign-off's ``equiv`` and ``rtl`` checks hold the spare flip-flop's reset pin to the reset of the RTL.
- Before routing, the placement estimates give the scan enable net ``net2181`` no parasitics (STA-3366, allowed in the edit stage), so the shift paths through its pins were first timed on the routed layout.
- The bench's twelve runs take about 116 s together on a loaded machine, over the 40 s that sign-off asks for; those of release 1.2 took 96 s there.
- Two release runs stopped before ``signoff-12``: one by hand, to take the change-cone check (``signoff-12-stop1``), and one at the result gate proof's self-test, where PDR ended once on a relation assertion between registers instead of an output (``signoff-12-stop2``). The self-test's search now keeps the output comparisons alone.
- The ECO's stages up to the GDS in the build of ``signoff-12`` were made by ``make eco2-gds`` in the same checkout while release 1.2 was being signed off, so that the extra DRC rules could start early. ``make signoff`` found them up to date.
- Sign-off sets mutant 91 aside at this level too. Its proof covers the crossing of release 1.2, whose result path the ECO does not touch, and was not run on the patched copy.
