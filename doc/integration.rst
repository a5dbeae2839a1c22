Integration notes
=================

Tikopia-HDS is delivered as one hard block, ``hds_top``, for the detection ASIC. This page lists what the chip level must provide and what it receives.

Hand-off views
--------------

``make views`` builds the views from a clean checkout. Nothing below is committed, because each is rebuilt from the RTL and the scripts.

.. list-table::
   :header-rows: 1

   * - view
     - file under build/hds_top
     - use
   * - layout
     - ``gds/hds_top.gds``
     - the block's GDS, with the kit's cells and SRAM layouts merged
   * - abstract
     - ``views/hds_top.lef``
     - placement and routing at the chip level
   * - timing
     - ``views/hds_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one Liberty view for each corner, each written in a session of its own
   * - netlist
     - ``finish/hds_top.v``
     - the routed netlist, with scan
   * - parasitics
     - ``finish/slow.spef``, ``typ.spef``, ``fast.spef``
     - extracted from the routed layout
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the block's constraints for both modes
   * - skew schedule
     - ``runs/skew_schedule.tsv`` (committed, generated)
     - planned and achieved clock offsets of the macros and loop registers

Clocks and resets
-----------------

``clk_core`` must arrive at its pin in the centre of the south edge with the framer's timing. The block's own median insertion delay is at most 3.0 ns at the slow corner, so the chip tree balances the block as one sink with that latency. The macro clock pins run early by the skew schedule, which is internal to the block and needs nothing from the chip. ``clk_apb`` comes from the host interface and is asynchronous to ``clk_core``. In scan shift both clock pins take 25 MHz scan clocks, which are also asynchronous to each other.

Both resets are asynchronous and active low, and are synchronized inside the block. Either can be asserted alone: the interface document gives the outcome. A core reset does not clear the response table, so the host loads it once after power-up.

Pins and edges
--------------

The sample inputs, angle, track strobe and ``clk_core`` enter on the south edge, each in the routing channel between two macros of the south row. The record outputs and their ready inputs leave on the north edge, in the two channels beside the response table. APB, the resets, ``clk_apb`` and scan sit on the west edge. Pins lie only in channels because the macros block Metal1 to Metal4. Port budgets are 3.7 ns on the south inputs, 3.3 ns on the north edge and 10 ns on APB, counted from the mean clock arrival at the port registers.

Power
-----

The block's supply pins are its TopMetal1 straps (``VDD``, ``VSS``), which run across the whole strip. The chip's TopMetal2 feeds them along the length. The block uses no TopMetal2. The macros' array supply is tied to ``VDD`` inside the block. Static IR drop must stay under 3% per rail in the block, which is the block's share of the chip's budget.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high. Chain 7 holds the clk_apb flip-flops alone, and chains 0 to 6 the clk_core ones. The SRAM macros are outside the chains, and their BIST pins are tied off. In shift, both resets must be held high, since the reset synchronizers are bypassed under ``scan_en``.

Start-up
--------

After power-up and both resets, the host writes the response table (``TABLE``), sets ``SHIFT``, ``MASK``, ``REFCH`` and ``K0`` to ``K3``, and sets ``CTRL.ENABLE``. The core has run its clear sweep by then. Processing starts at the next track strobe, and the first track is the learning track. ``SETS`` then counts every set, and stops at the first loss, which the host sees in ``STATUS.LOSS``.
