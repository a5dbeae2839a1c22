Both modes in the flow, reset trees and the clock trunk
=======================================================

Up to commit a989bac the flow repaired the functional mode alone, and the shift mode was first timed at sign-off. Its smallest slack, +0.436 ns in run ``signoff-6``, lay on the reset recovery path from ``rst_core_n`` against its 8.333 ns bound. The clock tree was built with ``-apply_ndr none`` and routed on Metal2 to Metal5 like any signal net. The flow runs below were made with ``make finish`` in a build of its own, from the placed database of commit a989bac, which every run shares.

Where the reset path's time went
--------------------------------

The path was read in a timing session with the shift constraints and the slow SPEF of the ``signoff-6`` layout::

                            0.000    2.358 ^ input external delay
     1    0.014    0.048    0.019    2.378 ^ rst_core_n (in)
     4    0.121    0.760    0.633    3.010 ^ load_slew13834/X (sg13g2_buf_1)
     1    0.005    0.075    0.368    3.405 ^ _31542_/X (sg13g2_mux2_1)
     5    0.108    0.184    0.284    3.689 ^ load_slew17353/X (sg13g2_buf_4)
     ... eight more buffers, buf_4 down to buf_1 ...
     6    0.049    0.319    0.424    7.570 ^ load_slew17452/X (sg13g2_buf_1)
                   0.319    0.002    7.572 ^ u_group.obj_child[112]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
                           -0.312    8.021   library recovery time
                                     0.450   slack (MET)

.. list-table::
   :header-rows: 1

   * - part of the path
     - before, ns
     - after, ns
   * - port budget: the input delay counts from the mean clock arrival at the registers
     - 2.36
     - 2.38
   * - port buffer (buf_1 driving 121 fF before, buf_8 after)
     - 0.65
     - 0.17
   * - bypass multiplexer
     - 0.37
     - 0.24
   * - distribution to the registers
     - 4.17 (ten buffers in a chain)
     - 2.05 (three repeaters and four tree levels)
   * - recovery time
     - 0.31
     - 0.33
   * - slack against 8.333 ns
     - +0.45
     - +3.16

The 2.36 ns of the port budget are right as they stand: every port of the block counts from the mean clock arrival, so the reset pin does too, and the chip's tree delivers the clock that late. The tree was the cause of the rest. Placement's repairs had strung the reset nets as chains of buffers and inverter pairs, and the clock tree stage removed only the buffers and buffered what was left for slew. The pin then reached the far end of the strip through about ten cells in a row.

Fix
---

From the clock tree on, every stage loads the shift constraints beside the functional ones, in scenes of their own (``shift_slow``, ``shift_fast``, and ``shift_typ`` at finish). Timing repair and hold repair in the clock tree stage, at global route and in the ECO therefore work on both modes, and each stage's ``summary.txt`` lists setup and hold of every scene. The clock tree repair stage, global route (setup down to -0.1 ns, as for the functional mode), the ECO and finish stop when a scene misses. The shift scenes are made before their constraints are read, since the port budgets are taken from the mean clock arrival in that mode.

The reset distribution is rebuilt in the clock tree repair stage. Every reset pin, and every load of a reset port, goes back onto the net at the head of its chain (the bypass multiplexer, or the port buffer's output), and the emptied repeaters are removed (1,103 of them). Each reset net with more than eight loads is then buffered as one tree, built from the pins up by halving the loads across the longer side of their box until each part holds eight at most. Tied reset pins only lose their buffers, since a tie cell for each of the 7,400 pins behind inverter pairs would add as many cells.

Clock trunk
-----------

The clk_core and clk_apb nets that drive only repeaters (the levels above the leaf buffers, the delayed level below the split, and the skew schedule's drivers and feeds) get a non-default rule with twice the spacing at global route, and clock nets above the leaves route on Metal4 and Metal5. In the finished layout 236 nets carry the rule, since nets behind repair buffers inherit it. Of their 57,966 um of wire, 43.0% lies on Metal4, 56.2% on Metal5 and 0.8% on Metal2 and Metal3, where the router reaches the pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless stated
     - a989bac (layout of signoff-6)
     - both modes, reset trees (3d540ac)
     - with the clock trunk (4a51c4b)
   * - func setup WNS, ns (flow)
     - +1.076
     - +1.062
     - +0.950
   * - shift setup WNS, ns (flow)
     - not timed (+0.436 at sign-off)
     - +3.208
     - +3.160
   * - hold WNS fast corner, func and shift, ns
     - +0.064, not timed
     - +0.071, +0.071
     - +0.065, +0.065
   * - median clk_core insertion delay, ns
     - 2.238
     - 2.234
     - 2.251
   * - skew among unscheduled flops, ns
     - 0.219
     - 0.205
     - 0.247
   * - worst schedule error, ns
     - 0.045
     - 0.048
     - 0.048
   * - hold buffer share
     - 1.83%
     - 1.81%
     - 1.81%
   * - congestion, Metal2 / 3 / 4 / 5
     - 43 / 42 / 9 / 16%
     - not drawn
     - 40 / 41 / 11 / 17%, no overflow
   * - router DRC markers
     - 0
     - 0
     - 0
   * - cells after finish
     - 49,443
     - 49,593
     - 49,648

Clock figures come from ``make check-clock-tree check-hold-buffers check-schedule`` on each finished layout, and the congestion from ``make congestion-picture``. Every target still holds, so both changes stay.

Sign-off on the final layout (runs ``signoff-7`` and ``signoff-8``, the same layout as ``flow-trunk``) gave, against ``signoff-6``:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - signoff-6
     - signoff-8
   * - setup slack func, slow corner, ns
     - +1.115
     - +1.007
   * - setup slack shift, slow corner, ns
     - +0.436
     - +3.066
   * - hold slack, fast corner, func / shift, ns
     - +0.084
     - +0.069 / +0.069
   * - clock skew, ns
     - 0.294
     - 0.332
   * - mean clock latency, ns
     - 2.262
     - 2.283
   * - IR drop
     - 0.056%
     - 0.069%
   * - power, mW
     - 61.7
     - 61.8

Sign-off's routing check notes that nets with a non-default rule were held to the LEF's spacing, not to the rule's, so the double spacing itself is checked by no tool here; the router was given the rule and reported no violation.

Not done: the tree builder still runs with ``-apply_ndr none``, because repair after the tree stopped with ODB-0445 on a tree with a rule. The rule is given after the repair, at global route. No check here measures crosstalk or electromigration on the trunk, so the gain of the spacing is not measured.
