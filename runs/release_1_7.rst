Release 1.7: object numbers and window rate
===========================================

Release 1.7 changes the grouper of both levels. The two faults, their inputs and the bench runs that now hold them are in the record of the grouper runs (``grouper_runs.rst``) and in the design review (DR-35, DR-36). This record gives the RTL change, what was measured on it, the layouts and their sign-off.

Object numbers
--------------

On the RTL of release 1.6 a run set its number's step to 3, each boundary counted it down, a root at step 1 was closed and a child at step 1 folded, and the free search took only numbers at step 0. A closed number therefore came back only at the boundary after its close, and the free number was searched only at a boundary or when a new object took one. The grouper now offers new objects the numbers free at the boundary, then the folded ones and then the closed ones, each kind in ascending order, a folded or closed number once its fold read or close has been issued. The offer has its own search, so the drain is no longer held off by it, and a run that needs a number being freed waits in the group stage. A run is dropped only when the offer of closed numbers is exhausted and the drain is idle. The model follows the same order, so the record order at each boundary stays predictable.

Window rate
-----------

The store was read at most one run ahead of a full window, and its word arrived three cycles after the read, which the retirement issued. A run that met a full window therefore waited for the next stored word to judge an overflow, and a run could not be compared with an entry loaded in the same cycle, so each such run took four cycles. The store is now read up to four runs ahead into a queue behind the capture register ``store_word``, which feeds only that queue, and a run is compared with the window after the cycle's retirement and load and with the stored run after the loaded one.

Run ``window-rate-1`` counted, with a monitor bound into the grouper outside the project, the cycles in which a run stood in the compare stage and in the group stage for the runs ``window_full`` and ``window_pairs`` at each window, on the mended RTL and on the RTL of release 1.6:

.. list-table::
   :header-rows: 1

   * - GROUP_WINDOW
     - release 1.6, compare stage, cycles a run
     - release 1.7, compare stage
     - release 1.7, group stage
   * - 2
     - 2.1 to 3.6 (the run FIFO overflows)
     - 1.000
     - 1.000
   * - 3
     - 5.0 on the three-set runs (the run FIFO overflows)
     - 1.000
     - 1.000
   * - 4
     - 1.000
     - 1.000
     - 1.000
   * - 8
     - 1.000
     - 1.000
     - 1.000

These counts are the cycles in which a run stood in each stage while runs arrived every second cycle, so they show that the grouper kept up, not how fast it can go. Run ``window-rate-2`` measured that with a scratch harness that kept the run FIFO full, on runs of 2W - 3 positions every 2W - 2, all of one object:

.. list-table::
   :header-rows: 1

   * - GROUP_WINDOW
     - runs end every (cycles)
     - release 1.6, cycles a run
     - release 1.7, cycles a run
   * - 2
     - 2
     - 4.00
     - 1.50
   * - 3
     - 4
     - 5.00
     - 2.50
   * - 4
     - 6
     - 6.00
     - 3.49
   * - 8
     - 14
     - 10.00
     - 8.00

At window 2 the run slots bound the grouper to 1.5 cycles a run, because a run is popped only into an empty slot. At windows of 3 and more one retirement a cycle bounds it. A queue of five words would reach that bound at every window, for 32 more flip-flops.

A faulty copy that compares a run only in the cycle after its last entry loads takes two cycles a run and still passes every run, because runs at this spacing end every second cycle. The bench therefore holds the absence of loss, not the one-cycle rate, and that stays a listed weakness.

Boundaries
----------

A probe outside the project presented 200 tracks of one, two, three, four and five sets without flagged sets on the mended RTL. Tracks of one set lost 118 of 203 boundaries and tracks of two sets 51 of 201, each counted in ``OVF_RUNFIFO``, and tracks of three sets or more lost none, as the three cycles of a boundary without folds or closes give. A second probe closed one object: the boundary was handled at the eighth edge after its strobe set, the close was issued to the slices at the tenth, and the record was presented at the port from the 22nd. The specification derives the worst boundary's times from these counts.

Checks on the mended RTL
------------------------

- The bench's twelve runs and ``numbers``, ``window_pairs`` and ``window_full`` pass (``tests/run_bench.sh``, 15 runs).
- ``make grouper-bench`` passes at GROUP_WINDOW 2, 3 and 8, and its self-test catches its six faulty copies.
- ``make prove-grouper`` and its self-test pass. The boundary proof still holds that a boundary never meets a run operation or a merge.
- ``make reset-compare`` passes with the new registers listed (the queue's valid bits and the hand-out state with an asynchronous reset, the queued words without one, one more bit of the read count).
- The bench of release 1.4 fails its run ``ids``, as the change intends, and leaves ``make signoff`` and CI (last passing commit 52c97c2).
- Coverage 99.9% of lines and 99.6% of branches, mutants 29 of 30 and 19 of 20 (``grouper_runs.rst``).

Layouts
-------

The grouper gained the queue's 128 flip-flops and a second 256-bit search: synthesis gives 43,321 cells for the block against 41,086 in release 1.6, and the grouper alone 11,610 against 10,031. At the placement density of 0.60 the global route of the strip stayed one track over in one gcell of the band's centre column and that of ``hds_top_3mm`` in twelve gcells, and the flow stops on any overflow. Run ``layout-17-1`` lowered the placement density to 0.55, with the band macros of ``hds_top_3mm`` still sized at 0.60 so that their places stay those of release 1.6. The strip routed (setup +0.288 ns), but CI then failed its floorplan check, and ``hds_top_3mm`` stayed over at its global route (``layout-17-2``). Three causes were found in the layouts and mended in the flow.

Self-test registers piled at the corners of their boxes
   Global placement moves each collar register that lies outside its box across the nearest edge, a margin inside, and holds it there for a second pass. The moved registers were stepped by one row height across the band's rows, but a scan flip-flop is 16.8 um wide, and a register outside a corner of its box was moved in both directions, so those of a corner landed on a few places, several on each. Legalization then spread each pile up to 40 um, on the strip up to 21 um out of the box (the floorplan check's miss in CI), and the rows round the piles were among the global route's overflow on ``hds_top_3mm`` at the table's collar. Each moved register now takes the free place nearest its target on a row of the box, beside the box's other registers and not on them. Run ``layout-17-3``: the strip's floorplan check passes and its global route has no overflow (setup +0.232 ns there); on ``hds_top_3mm`` the overflow at the table's collar is gone, and four gcells remain, at the south-east corner of the run store, against seven before.

Scan links round the run store
   The scan stitch walks each slice in columns 20 um wide, out along the lower half of the slice's flip-flops and back along the upper half. On ``hds_top_3mm`` the run store stands in the band, and the lower half of every column under it held flip-flops below and above the store, so each such column had a link round one of the store's ends, where no vertical signal layer crosses it. Of the 95 nets between the band under the store's east end and the cells north or east of it, 12 were such links. Where a band macro has flip-flops of a slice below and above it in a column, the column's halves now meet at the macro's lower edge. Run ``layout-17-4``: 2 such links, and the global route over at two gcells of that corner. The strip has no macro in its band, and its chains are the same flip-flops in the same order.

The run store's east end
   The nets that remain round the store are the function's: the self-test masks of the channel collars under it to their read-back logic north of it, the channel configuration registers that placement puts by the APB logic in the centre column, and the residual transport into the run builder. All of them pass the store's east end, beside the clock trunk's lane, on the vertical layers Metal2 and Metal4 and, under the store's corner, on Metal3. The routes that stayed over were one track over the capacity that the flow's reserves leave, with free tracks in every gcell. None of these cleared them: more rounds of the router (it stopped after its seventh of 100, every edge having free tracks), a placement density of 0.60 (four gcells), routability-driven placement (the same four), partial placement blockages at the corner or along the east end (one to eight gcells, at the store's corners), or one reserve alone: Metal3 at 0.35 or 0.30, Metal4 at 0.10 or Metal2 at 0.55 (one to three gcells, each trial a global route of the same placement, run ``gr-3mm-17``). The level's reserves are now 0.55 on Metal2 and 0.35 on Metal3, in place of 0.65 and 0.4, and the level routes with no overflow (``layout-17-4``), then to its finish with no router marker (``layout-17-5``). A blockage along the east end with Metal2 at 0.55 alone also routed, with 2,363 more cells, and was not taken.

The first ``make signoff`` of these layouts (run ``signoff-17a``) stopped at the strip's constants check: the place stage's legalization, along the rows of a collar box that the moved registers fill, had taken one self-test register 58.1 um from its tie cell, against the check's 50 um. The tie cell repair that ``hds_top_3mm`` ran as a level setting now runs on both levels (20 tie cells moved and 1 added at the strip's placement, every tied pin within 45.6 um), and the layout of ``hds_top_3mm`` is the same.

Sign-off
--------

Run ``signoff-17``: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of e87ba90 into an empty build folder (1 h 43 min). Synthesis, both levels to GDS with their views and own layout checks (each with its self-test), the design's own checks and the sign-off command on each level all passed::

    SIGNOFF PASS hds_top_150: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hds_top_3mm: 30 passed; not applicable: frozen, rebuilt, levels, record

``record`` was not applicable because ``--record`` wrote the figures (``signoff.csv``). ``make signoff`` then stopped at ``gating-table-selftest``: the gating table found two registers left ungated with no reason given, the grouper's two-bit ``offer`` and ``u_runb.furthest``, whose select the census took otherwise in this netlist. Their reasons were added (eb113f2), and ``make census census-selftest gating-table-selftest gating-table`` then passed on the same build (run ``signoff-17-gating``). The layouts and every result before that step are those of e87ba90. ``signoff run --release`` on the same build, with the checkout at 49db857, passed on each level with 31 checks, ``lock`` and ``record`` included (runs ``release-10``, ``release-11``), and CI passed on a clean clone of 49db857 (``ci-49db857``, 1,564 s beside ``release-11``).

.. list-table::
   :header-rows: 1

   * - figure (slow corner, 5% OCV, unless stated)
     - ``hds_top_150``
     - ``hds_top_3mm``
   * - setup, func (sign-off ``slack``)
     - +0.048 ns, ``u_runb.rd_ptr[2]`` to ``u_group.slot_old[116]``
     - +0.204 ns, ``u_ch1.u_prof_bist.bist_en`` to the macro's ``A_BIST_EN`` (data check)
   * - setup, shift
     - +2.116 ns
     - +2.335 ns
   * - hold, fast and slow
     - +0.062 ns, +0.241 ns
     - +0.074 ns, +0.254 ns
   * - clk_core median insertion delay, skew (``make check-clock-tree``)
     - 2.524 ns, 0.345 ns
     - 2.648 ns, 0.251 ns
   * - schedule (``make check-schedule``)
     - 24 groups within 45 ps of plan (``skew_schedule.tsv``)
     - 24 groups within 50 ps of plan (``skew_schedule_3mm.tsv``)
   * - hold buffers (``make check-hold-buffers``)
     - 2.88%
     - 1.89%
   * - static IR drop, workload (sign-off ``ir``)
     - 0.067% VDD (0.80 mV), 0.076% VSS (0.91 mV)
     - 0.072% VDD (0.86 mV), 0.079% VSS (0.94 mV)
   * - power, typical corner, workload
     - 73.0 mW
     - 73.4 mW
   * - placed cells, cell area
     - 58,078, 1,166,677 um2
     - 55,955, 1,152,489 um2
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - tied pins, farthest from their tie cell (``make check-constants``)
     - 45.6 um
     - 44.2 um

The mutant check's survivors are those of ``grouper_runs.rst`` (21 in the whole draw, 99 in control logic). The scan chains of both levels hold 1,557 flip-flops in chains 0 and 3, 1,556 in chains 1, 2, 4, 5 and 6, and 387 in chain 7 (11,281). The clock latency and reference registers of each level are in the integration notes.

The strip's setup slack is small. Its worst path, from the run builder's read pointer to the grouper's slot, ends in a four-input NAND that drives 0.10 pF with a 1.8 ns slew; the flow's timing gave it +0.004 ns (``layout-17-6``), and the flow repairs setup after routing with no margin.

Open
----

- The kit's extra DRC rules were not run on the layouts of release 1.7.
- The bench holds that full-window runs lose nothing at their densest spacing, which two cycles a run would also meet. The grouper's rate for these runs was measured with scratch harnesses, not held by a run.
- The least track length and the worst boundary's time in the specification are derived from probe counts, not simulated at the worst boundary.
- A further step of the number hand-out, which tests whether the number on offer has been drained by a 9-bit count and saves 212 cells, was written on a working branch (0c734bb) but not tested with the bench runs, and is not on the trunk.
- CI ran the equivalence of the placed netlist with the RTL on the strip of 4aaab32 (``ci-4aaab32``), before the tie cell repair, and it has not run on ``hds_top_3mm`` of release 1.7; ``make signoff`` proves each level's finished netlist equal to its placed one, and the sign-off command's ``equiv`` check passed on both.
