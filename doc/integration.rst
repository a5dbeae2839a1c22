Integration notes
=================

Tikopia-HDS is delivered as one hard block, ``hds_top``, for the detection ASIC. The chip level receives the views below and the GDS, and this page gives what it must provide in return. The delivered layouts are those of release 1.7 on both levels, ``hds_top_150`` (the strip) and ``hds_top_3mm``, built and signed off in run ``signoff-17`` of commit e87ba90, with ``clk_core`` at 150 MHz. Each figure names its run or the command that measured it. Both levels have the same function, registers, clocks, port budgets, modes and scan chains. Where they differ, in pin places, supply straps, spare clusters and the figures measured on the layout, each section names its level, and Integration in a 3 mm slot gives what is particular to ``hds_top_3mm``.

Hand-off views
--------------

The views are rebuilt from the RTL and the scripts and are not committed. The strip's files are under ``build/hds_top``, and those of ``hds_top_3mm`` are listed in Integration in a 3 mm slot.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
     - use
   * - layout
     - ``gds/hds_top.gds``
     - ``gds``
     - the block's GDS, with the kit's cells and SRAM layouts merged
   * - abstract
     - ``views/hds_top.lef``
     - ``views``
     - placement and routing at the chip level
   * - timing
     - ``views/hds_top_slow.lib``, ``hds_top_typ.lib``, ``hds_top_fast.lib``
     - ``views``
     - one Liberty view for each corner, each written in a session of its own
   * - netlist
     - ``views/hds_top.v``
     - ``views``
     - the routed netlist, with scan
   * - parasitics
     - ``views/hds_top_slow.spef``, ``hds_top_typ.spef``, ``hds_top_fast.spef``
     - ``views``
     - extracted from the routed layout
   * - constraints
     - ``views/hds_top_func.sdc``, ``views/hds_top_shift.sdc``
     - ``views``
     - the constraints of both modes as written from the routed block
   * - pin table
     - Pins of hds_top (:doc:`pins`, committed, generated)
     - ``pin-table``
     - every signal pin and the supply straps, from the abstract
   * - skew schedule
     - ``runs/skew_schedule.tsv`` (committed, generated)
     - ``check-schedule``
     - planned and achieved clock offsets of the macros and loop registers
   * - spare cells
     - Spare cells of hds_top (:doc:`spares`, committed, generated)
     - ``spare-table``
     - place and contents of each spare cluster, for a change in the metal layers

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C for the cells and -55 C for the SRAM macros). The parasitics are extracted with the kit's nominal rules, and their capacitance is scaled by 1.12 at the slow corner and by 0.88 at the fast one.

The written constraints hold plain numbers and SDC commands alone. They read no other file, name no path, and give every port delay with the register it is counted from (``-reference_pin``). ``make views`` stops unless both files pass ``scripts/check_view_sdc.tcl``, which rejects a path of the build machine or a command outside SDC and reads each file back against the routed netlist at the slow corner, where any error or warning fails. The Liberty views are written from the functional constraints without the board's driving cells. They leave out the bounds that end inside the block (the crossings and the reset pins), so those arcs read tighter than in the block's constraints.

In signoff-17 both levels met their constraints in both modes at all three corners:

.. list-table::
   :header-rows: 1

   * - worst slack (sign-off ``slack``, signoff-17)
     - ``hds_top_150``
     - ``hds_top_3mm``
   * - setup, ``func``, slow corner
     - +0.048 ns
     - +0.204 ns
   * - setup, ``shift``, slow corner
     - +2.116 ns
     - +2.335 ns
   * - hold, fast corner
     - +0.062 ns
     - +0.074 ns
   * - hold, slow corner
     - +0.241 ns
     - +0.254 ns

Pins
----

Every signal pin of the strip, with its edge, layer, centre and direction, is listed in Pins of hds_top (:doc:`pins`). The strip keeps the pins and supply straps of release 1.1: in signoff-17 ``make pin-table-unchanged`` found the pin table written from the routed abstract equal to that page. The pins of ``hds_top_3mm`` keep the roles and order below on each edge at other places (Integration in a 3 mm slot). Pins lie only in the routing channels between macros, because the macros block Metal1 to Metal4. The south edge holds the samples, angle, track strobe and ``clk_core`` on Metal4, in the channels of the south row. The record outputs and their ready inputs leave on the north edge, on Metal4, in the two channels beside the response table. APB, the resets, ``clk_apb`` and scan sit on the west edge on Metal3. The east edge has no pin. ``clk_core`` enters at x = 2,300.16 um on the south edge, in the channel east of the run store.

Clocks and port budgets
-----------------------

``clk_core`` runs at 150 MHz (6.667 ns; 120 MHz up to release 1.3). ``clk_apb`` comes from the host interface at 40 MHz and is asynchronous to ``clk_core``. In scan shift both clock pins take 25 MHz scan clocks, which are also asynchronous to each other.

The port budgets are 3.7 ns on the south inputs, 3.3 ns on the north edge and 10 ns on APB, with a minimum of 0 ns, in ``func`` mode. Each is counted from the clock's arrival at one reference register, the register whose arrival is nearest the mean of all registers of its clock. The written constraints name it with ``-reference_pin``.

.. list-table::
   :header-rows: 1

   * - clock
     - reference register clock pin
     - ports
   * - ``clk_core``
     - per level, in the table below
     - samples, angle, track strobe, records and ready inputs, ``scan_in[6:0]``, ``scan_out[6:0]``, ``rst_core_n``
   * - ``clk_apb``
     - per level, in the table below
     - APB, ``scan_in[7]``, ``scan_out[7]``, ``apb_presetn``

The chip's clock tree must therefore treat each clock pin of the block as one sink whose insertion delay is the arrival at the reference register. The reference register is chosen anew for each layout. The figures below were measured with ``make clock-latency``, which loads one corner in each session, on the layouts of ``signoff-17``, whose ``make signoff`` ran it. The slow medians equal those of ``make check-clock-tree`` in the same run.

.. list-table::
   :header-rows: 1

   * - level, corner
     - clk_core median insertion delay
     - clk_core at the reference register
     - clk_apb at the reference register
   * - ``hds_top_150``, slow
     - 2.524 ns
     - 2.491 ns (``u_group.alias_root[64]$_DFF_P_/CLK``)
     - 1.139 ns (``u_cdc.cfg_xfer[52]$_DFF_P_/CLK``)
   * - ``hds_top_150``, typical
     - 1.577 ns
     - 1.561 ns
     - 0.716 ns
   * - ``hds_top_150``, fast
     - 1.041 ns
     - 1.035 ns
     - 0.470 ns
   * - ``hds_top_3mm``, slow
     - 2.648 ns
     - 2.632 ns (``u_group.obj_child[158]$_DFFE_PP0P_/CLK``)
     - 1.398 ns (``u_cdc.acc_err$_DFF_PP0_/CLK``)
   * - ``hds_top_3mm``, typical
     - 1.645 ns
     - 1.631 ns
     - 0.877 ns
   * - ``hds_top_3mm``, fast
     - 1.076 ns
     - 1.065 ns
     - 0.573 ns

The median is taken over the clk_core registers outside the skew schedule and must stay at or below 3.0 ns at the slow corner. The skew schedule clocks the 512-word macro pins 1.0 ns early and the slices 0.5 ns early, and their capture registers, the filter states and the forward sums up to 0.4 ns late (``runs/skew_schedule.tsv``). It is internal to the block and needs nothing from the chip. The Liberty views give the whole range of the tree, the scheduled macro pins included, as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk_core``. A chip tool that balances the block to either end of that range would place the port budgets wrong by up to about 1.3 ns, so the sink delay must be set to the reference figure.

Both resets are asynchronous and active low, and are synchronized inside the block. Either can be asserted alone, and the interface document gives the outcome (Resets). The response table has no reset, and a core reset can leave a waiting table write performed or not, while a memory test leaves test patterns in it (interface, Resets and Memory self-test). The host therefore reloads the table after a core reset and after a memory test.

Power
-----

The block's supply pins are its TopMetal1 straps, which run upright across the whole height of the core. The table gives the strip's straps, which are those of release 1.1 (Pins); the straps of ``hds_top_3mm`` are in its pin table. The chip's TopMetal2 feeds them along the length, with vias where it crosses them. The block uses no TopMetal2, and the macros' array supply is tied to ``VDD`` inside the block.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - first centre x
     - last centre x
     - pitch
     - width
     - y covered by every strap
   * - ``VSS``
     - 51
     - 28.5 um
     - 3,808.5 um
     - 75.6 um
     - 2.2 um
     - 7.34 to 971.68 um
   * - ``VDD``
     - 51
     - 66.3 um
     - 3,846.3 um
     - 75.6 um
     - 2.2 um
     - 7.34 to 971.68 um

The two nets alternate every 37.8 um. The same figures are generated from the abstract in Pins of hds_top (Supply straps).

Static IR drop must stay under 3% per rail in the block, which is the block's share of the chip's budget. Sign-off's ``ir`` check in signoff-17 measured 0.067% (0.80 mV) on ``VDD`` and 0.076% (0.91 mV) on ``VSS`` on the strip, and 0.072% (0.86 mV) and 0.079% (0.94 mV) on ``hds_top_3mm``, over the bench's workload with every TopMetal1 strap held at its supply as an ideal source. The drop at the memory self-test's activity was not measured on release 1.7. The real drop depends on the chip's TopMetal2 feed, so the chip's analysis must include the block, and a feed that reaches fewer straps raises the block's share.

Power at the typical corner over the bench's workload, which presents one sample set per cycle at 150 MHz, is 73.0 mW on the strip and 73.4 mW on ``hds_top_3mm`` (sign-off ``power``, signoff-17). On the strip the macros take 22.7 mW, the clock network 16.4 mW and the flip-flops 31.1 mW (``make census`` on the build of signoff-17, ``runs/census_1_7``). The census was not taken on ``hds_top_3mm``. Power at the memory self-test's activity was not measured on release 1.7.

What the chip adds
------------------

- The TopMetal2 feed over the straps above.
- Metal fill over the block's area. The block carries filler cells but no metal fill, and the density rules were never run on it. The abstract blocks Metal1 to TopMetal1 over the whole block, so fill and the density check must be done on the merged GDS.
- The chip's own DRC and LVS over the block. Both levels passed the kit's main DRC rules, with no marker, and LVS in signoff-17. The kit's extra DRC rules were not run on release 1.7.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths below were counted from the scan stitch listing of each level in ``signoff-17``, whose scan shift check shifted through all eight chains of each level's routed netlist. Both levels have chains of the same lengths.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops in each chain
   * - 0 and 3
     - ``clk_core``
     - 1,557
   * - 1, 2, 4, 5 and 6
     - ``clk_core``
     - 1,556
   * - 7
     - ``clk_apb``
     - 387

The chains hold 11,281 flip-flops in all, so the longest shift is 1,557 cycles. The flip-flops of the spare clusters, 80 on the strip and 96 on ``hds_top_3mm``, are on no chain. In shift, ``scan_en`` must be high and both resets (``rst_core_n``, ``apb_presetn``) must be held high, because the reset synchronizers are bypassed under ``scan_en`` and the reset pins then reach the flip-flops directly. The clock gates are enabled by ``scan_en``, so every register shifts. The ``shift`` constraints time a 40 ns period on both clocks and give each scan port a quarter of it. Capture runs with ``scan_en`` low and is timed by the ``func`` constraints. Paths between the two clocks have no hold check in either mode, so a capture cycle should pulse one clock at a time. No test patterns were generated for the block and no fault coverage was measured.

The ten SRAM macros are outside the chains. Scan reaches the standard-cell logic between scan flip-flops. It does not reach the macros' arrays and decoders, the logic whose only loads are macro inputs (addresses, write data and enables between the last flip-flop and the macro pins), which no scan flip-flop observes, or the read data from the macro outputs into the capture registers beside the macro pins, which scan cannot set. From release 1.5 the memory self-test (interface, Memory self-test) covers the arrays, the decoders, the write path of the port that the function writes and the read path of the port that it reads, up to the capture registers.

Memory self-test
~~~~~~~~~~~~~~~~

The production test runs the memory self-test over APB after the scan test, with ``clk_core`` at 150 MHz and both resets released:

1. Release ``rst_core_n`` and ``apb_presetn`` and leave ``CTRL.ENABLE`` at 0. Wait until ``STATUS.SWEEP_DONE`` reads 1. The sweep ends 518 clk_core edges after the first edge at which ``rst_core_n`` is sampled high (interface, Sample sets and tracks). Both record ports are idle, since no set has been taken.
2. Write ``BIST_CTRL`` with 0x0000_0001. An access that ends with ``apb_pslverr`` low has started the test.
3. Read ``BIST_STATUS`` until ``DONE`` reads 1. The test takes 10,248 clk_core cycles from the start to ``DONE``, 68.3 us at 150 MHz.
4. ``FAIL`` at 0 passes the memories. Otherwise bits 25:16 name the failing macros, and ``BIST_MASKn`` and ``BIST_ADDRn`` give each one's failing bits and first failing address. The macro numbers are listed in the interface document.
5. Check the comparison and result logic by three further tests with fail injection into every macro, ``BIST_CTRL`` written with 0x03FF_1551, 0x03FF_0AA1 and 0x03FF_0551 (``INJECT_ADDR`` 0x155, 0x0AA and 0x055). On good silicon every 512-word macro reads a mask of 0xFFFF_FFFF with the first address 0x155, 0x0AA and 0x055 in turn. Every object slice (macros 5 to 8) reads a mask of 0 after the first test, since 0x155 lies above its last word, and all ones with the first address 0x0AA and 0x055 after the second and third. Any other result is a fault of the test logic.
6. After each test the core runs a clear sweep of 516 cycles. The four tests and their sweeps take about 43,100 cycles, 287 us.

The test leaves test patterns in every macro, the response table included. Before processing, the host reloads all 512 ``TABLE`` words and sets ``CTRL.ENABLE``. The first track after that is the learning track, as after a core reset. A core reset during a test stops it and clears its status and results.

Start-up
--------

After power-up and both resets, the host writes the response table (``TABLE``), sets ``SHIFT``, ``MASK``, ``REFCH`` and ``K0`` to ``K3``, and sets ``CTRL.ENABLE``. The core has run its clear sweep by then. Processing starts at the next track strobe, and the first track is the learning track. ``SETS`` then counts every set, and stops at the first loss, which the host sees in ``STATUS.LOSS``.

Spare cells
-----------

The strip holds 40 clusters of spare cells and ``hds_top_3mm`` 48, for a later change in the metal layers alone. Their place and contents are listed in Spare cells of hds_top (:doc:`spares` for the strip, :doc:`spares_3mm` for ``hds_top_3mm``), both generated from the finished layouts of signoff-17. Every input of a cluster sits on one of its four tie cells and every output is open. The spare flip-flops take their clock, data and scan pins from ties and are held in reset, so a change that uses one must reconnect its clock pin to a leaf net of its clock tree and its reset pin to the block's reset net. The chip's tools must keep the cells named ``spareN_*`` and their tie cells.

Earlier releases
----------------

Releases 1.0 (signoff-8, commit 2d89dc6), 1.1 (signoff-9, commit 8bbfe47), 1.2 (signoff-11, commit c6826c6) and 1.3 (signoff-12, commit 5004ae3) have the same pins, pin order, outline, macro places and supply straps as release 1.4, so the pin table holds for all five. They run ``clk_core`` at 120 MHz. Release 1.3 added discard marking (interface document, Defect records and Register map) by a change in the metal layers alone on the layout of release 1.2, with its views in ``build/hds_top_eco2`` of a checkout of 2e2d46d (``make signoff``). Release 1.4 has the function of release 1.3. Release 1.1 added the registers ``MINRES0`` .. ``MINRES3`` (interface document, register map) by an engineering change order on the layout of release 1.0. The host must program each ``MINRESn`` above the residual noise of its channel. At the reset value of 0 the block flags as release 1.0 does.

For each release the chip must take its own clock latency and reference registers:

.. list-table::
   :header-rows: 1

   * - release
     - clk_core reference register
     - clk_core at it, slow
     - clk_apb reference register
     - clk_apb at it, slow
   * - 1.0 (signoff-8)
     - ``u_ch1.pres[0]$_DFF_P_/CLK``
     - 2.228 ns
     - ``u_apb.acc_index[0]$_DFFE_PP0P_/CLK``
     - 0.576 ns
   * - 1.1 (signoff-9)
     - ``u_ch3.wr_data[12]$_DFFE_PP_/CLK``
     - 2.252 ns
     - ``u_apb.acc_index[0]$_DFFE_PP0P_/CLK``
     - 0.635 ns
   * - 1.2 (signoff-11)
     - ``u_runb.g_entry[9].stored[1]$_DFF_P_/CLK``
     - 2.324 ns
     - ``u_cdc.acc_rdata[0]$_DFF_PP0_/CLK``
     - 1.075 ns
   * - 1.3 (signoff-12)
     - ``u_runb.g_entry[9].stored[1]$_DFF_P_/CLK``
     - 2.324 ns
     - ``u_cdc.acc_rdata[0]$_DFF_PP0_/CLK``
     - 1.086 ns

Release 1.2 clocks 2,418 more flip-flops through clock gates. Scan shift works as before, since every gate is open while ``scan_en`` is high. Its clk_apb reference register sees the clock 0.44 ns later than that of release 1.1 at the slow corner.

Integration in a 3 mm slot
--------------------------

Level ``hds_top_3mm`` is the block laid out for a second chip, in which it stands beside a converter bank 3.0 mm wide in a slot 3.07 mm wide (specification, Release 1.6: a derivative for a 3 mm slot). It is built from the same checkout and the same synthesized netlist as the strip, and delivered as release 1.7 with it. The die is 3,051.84 x 1,323.00 um, the outline of the level's first floorplan in release 1.6, which release 1.7 keeps with its macro places (``make check-floorplan`` in signoff-17).

The edges keep their roles. The south edge holds the samples, angle, valid, track strobe and ``clk_core`` on Metal4, in the channels of the south row. The samples of channels 0 and 1 enter between the first and second profiles, those of channels 2 and 3 between the third and fourth, and angle, valid, track strobe and ``clk_core`` in the centre channel between the second and third. The defect record leaves the north edge in the channel between the second and third object slices, and the haze record in the channel between the third and fourth, each with its valid and ready. APB, the resets, ``clk_apb`` and scan sit on the west edge. The order of the pins on each edge is that of the strip, but their coordinates differ. They are given in the level's pin table, which ``make pin-table LEVEL=hds_top_3mm`` writes from its abstract into ``doc/pins_3mm.rst``. That table was written from a build of the level in release 1.6 and was not compared with the abstract of release 1.7: on this level ``make check-floorplan`` in signoff-17 held each pin to its edge, its channel, its layer and its order, not to the table's coordinates.

The supply pins are the TopMetal1 straps over the whole core, as on the strip, and the chip's TopMetal2 feeds them. TopMetal2 belongs to the chip and is not used in the block.

``make views LEVEL=hds_top_3mm`` writes the level's views under ``build/hds_top_3mm``, with the file names of the strip's views:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``gds/hds_top.gds``
   * - abstract
     - ``views/hds_top.lef``
   * - timing
     - ``views/hds_top_slow.lib``, ``hds_top_typ.lib``, ``hds_top_fast.lib``
   * - netlist
     - ``views/hds_top.v``
   * - parasitics
     - ``views/hds_top_slow.spef``, ``hds_top_typ.spef``, ``hds_top_fast.spef``
   * - constraints
     - ``views/hds_top_func.sdc``, ``views/hds_top_shift.sdc``

The clock latency and the reference registers of this level are in the table of Clocks and port budgets, its slack, IR drop and power in Hand-off views and Power, and its scan chains are those given in Test. Its skew schedule is ``runs/skew_schedule_3mm.tsv``.
