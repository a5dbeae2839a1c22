Release 1.5: first layouts with the memory self-test
====================================================

These runs take the RTL of release 1.5 (commit 4807cdb of the RTL, merged into the flow at 32ecddc) through the flow to a routed, finished layout. They are runs of the flow, not sign-off runs. Every stage ran with 8 threads.

The synthesized netlist fills 55.4% of the frozen outline, and the floorplan stage stops above 54%. Both runs below were made with that bound raised to 56% in the working tree, a change that is not committed. The floorplan check's item on the starting utilization (52% within one point) fails on both layouts and is left failing.

Runs
----

Run ``bist-flow-1`` took the first RTL of release 1.5 (commit 418e185). Run ``bist-flow-2`` took the RTL of 4807cdb with the bench of release 1.5. Figures are at the slow corner in ``func`` with OCV and uncertainty, hold the worst of the slow and fast corners. The placed figures have ideal clocks and no schedule, so the six 512-word reads fail there by 0.82 ns, as in release 1.4 (-0.816 ns). The figures after the tree are placement estimates with the tree, the schedule and repair.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bist-flow-1``
     - ``bist-flow-2``
   * - cells after synthesis
     - 41,261
     - 41,086
   * - standard-cell area after synthesis, um2
     - 841,456
     - 839,504
   * - scan flip-flops
     - 11,145
     - 11,145
   * - placed cells, area um2
     - 48,832, 1,051,309
     - 49,111, 1,053,954
   * - placed setup WNS / TNS, ns
     - -0.819 / -161.9
     - -0.820 / -180.7
   * - after the tree, setup / hold, ns
     - +0.001 / +0.031
     - +0.005 / +0.030
   * - global route, overflow, setup / hold, ns
     - 0, +0.075 / +0.027
     - 0, +0.044 / +0.001
   * - routed, setup WNS / TNS, hold, ns
     - -0.058 / -0.093, +0.025
     - -0.058 / -0.146, +0.003
   * - after the ECO stage, setup / hold, ns
     - +0.119 / +0.081 (2 rounds)
     - +0.015 / +0.087 (3 rounds)
   * - shift setup after the ECO stage, ns
     - +2.200
     - +2.319
   * - finished cells, area um2
     - 54,429, 1,130,798
     - 54,964, 1,133,715
   * - hold buffers (``make check-hold-buffers``)
     - 2.20%
     - 2.44%
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

The scan chains hold 1,537 or 1,536 clk_core flip-flops each and 387 clk_apb flip-flops, and the scan shift check passes through all eight on the finished netlist of both runs. Equivalence of the placed netlist with the RTL passes.

Limits to setup
---------------

The worst endpoints after routing are the BIST_EN pins. Their data checks ask 0.95 ns of hold at every corner, the largest hold of the access enables in the slow Liberty. At the fast corner, where the macros are clocked about 0.45 ns before the median, the repair puts about 1.4 ns of delay cells in front of each pin, which costs about 3 ns at the slow corner against a budget of about 4 ns. The ECO stage closed them, to +0.02 ns at the worst in ``bist-flow-2``. The next worst path is the forward-sum loop of slice 2 (``u_obj2.fwd_rec[0]`` to ``u_obj2.fwd_rec[11]``, +0.07 ns), which carries a hold delay cell of 0.68 ns in front of its D pin. Release 1.4 had +0.59 ns on that class.

Placement of the self-test
--------------------------

Left to itself, global placement put the collars' registers a median of 66 to 236 um beyond the 80 um band along their macro's pin edge, and about a third of the sequencer's outside the centre column. The placer's regions act as fences: a trial with inclusive regions pushed the function's own cells out of the boxes, and the legalizer then failed on the members. The flow therefore moves the registers that lie outside their box into a band inside its nearest edge, holds them while an incremental pass settles the rest, and releases them. On the placed layout every collar and sequencer register lies within 10 um of its box (``make check-floorplan``).

Congestion before detailed routing
----------------------------------

The global route ended without overflow in both runs. ``make congestion-global-route`` gives the heat map of the placement of ``bist-flow-2`` and the use of the tiles within 80 um of each macro's pin edge:

.. list-table::
   :header-rows: 1

   * - macro
     - mean
     - 90th percentile
   * - profiles, channels 0 to 3
     - 61.7 to 65.1%
     - 76.5 to 76.7%
   * - run store
     - 60.5%
     - 73.5%
   * - object slices 0 to 3
     - 60.5 to 68.0%
     - 86.7 to 90.0%
   * - response table
     - 71.4%
     - 83.3%

The hottest tiles of the block lie in the middle of the band over the first two profiles, not at the pin edges.

Schedule
--------

``make check-schedule`` on ``bist-flow-2`` finds all 56 macro clock pins within 50 ps of plan, each BIST clock pin with its macro's functional ones, and every group within 1.2 ns of the median (2.557 ns). The clock tree has 0.377 ns of skew among the unscheduled registers.

.. list-table::
   :header-rows: 1

   * - groups
     - planned ns
     - achieved ns
   * - 2P 512x32 and 1P 512x32 macros, 4 clock pins each, 2 on the table
     - -1.0
     - -1.041 to -0.970
   * - their capture registers
     - +0.3
     - +0.262 to +0.339
   * - 2P 256x32 macros, 4 clock pins each
     - -0.5
     - -0.531 to -0.452
   * - filter state, channels 0 to 3
     - +0.3, 0.0, +0.1, +0.15
     - +0.289, -0.050, +0.074, +0.181
   * - forward sums
     - +0.4
     - +0.353 to +0.430

Power at the self-test's activity
---------------------------------

``make signoff-bist-power`` ran sign-off's power and IR checks on the finished layout of ``bist-flow-2``, with the bench's workload run timed between its FIGURE lines ``bist_start_ns`` and ``bist_end_ns`` (139,822 to 207,672 ns, the clean march). Both passed: 100.2 mW at the typical corner (macros 25.1 mW, flip-flops 47.3 mW, clock network 20.6 mW), 6,801 nJ over 67,850 ns, and a static drop of 1.16 mV (0.097%) against 3%.

What failed or was not checked
------------------------------

- The floorplan stage stops on the RTL of release 1.5 (55.4% of the outline against 54%), and the floorplan check's starting utilization fails (55.4% against 52%). The self-test adds 1,172 flip-flops (11,145 against the 9,973 of release 1.4: 942 in the collars and the sequencer, about 57 in each channel tile) and about 97,000 um2 of synthesized cells (13%), where the plan counted about 900 flip-flops and 7% of the cells.
- On ``bist-flow-1``, two tied reset pins lay 52.2 and 56.2 um from their tie cells, over 50 um. A trial with the tie cells placed within 25 um in place of 35 added 843 tie cells and stopped at global routing with one track over the adjusted capacity of one Metal5 edge, and was dropped. ``bist-flow-2`` passes the constants check (47.2 um at most).
- The wrappers' quiet-cycle assertions have no labels, so the exceptions table names the constraints as the reason of the data checks.
- Sign-off's timing, the workload power and the other sign-off checks were not run on these layouts.
