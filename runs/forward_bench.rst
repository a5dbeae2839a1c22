Forward bench and flag latency of release 1.4
=============================================

Release 1.4 adds the profile stage at E3, so a profile read misses the write-back of its bin for distances 1 to 4 cycles (1 to 3 in release 1.3), and the run builder's flag register loads at E5. Two own tests cover the change from the specification (Release 1.4: 150 MHz) and the interface (Order of requests that meet). Both were written without reference to the RTL of release 1.4, and both pass on the trunk's release 1.3 RTL as far as its function goes.

Forward bench
-------------

``tests/forward_tb.sv`` drives ``hds_top`` at its ports alone and scores every defect and haze record, ``STATUS``, ``SETS`` and the overflow counters against the locked model, as the main bench does. Idle cycles carry noise on the sample inputs. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog stops it after 1 ms of simulated time. Sign-off runs it as an extra bench of ``hds_top_150``, and ``make forward-bench`` builds and runs it in Verilator on the project's RTL.

A probe enters bin A with two sets that move every channel's estimate and MAD, leaves it backward for A - 1 (no haze record), and reads A again exactly d cycles after the leaving set entered the input register. The bench checks the distance in cycles and that the word in flight differs from the older word in both halves on every channel. The cycles between hold idle cycles, sets in A - 1, or sets in the bins below it, whose own write-backs then occupy the newer write registers. The reader's visit ends with a forward leave, so its haze record carries the four estimates that follow from the word read. In a judged track the reader and the next set sit on each side of 16 x residual = K x MAD of a target channel (K is 0x40, 0x30, 0x58 and 0x24), so the estimate and MAD of the word read decide which of the two sets starts a run. Each run is a single set, so no record sum saturates.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - sets
     - defect records
     - haze records
   * - ``learn``
     - 36 probes in the learning track (shift 2): d = 1 to 6 with each fill, twice, then a judged read of every probed bin that sees the stored MAD
     - 353
     - 36
     - 147
   * - ``shift``
     - 144 probes with ``SHIFT`` 5: every d from 1 to 6, fill, target channel and flag side, 24 a track with a track without runs between
     - 1,120
     - 288
     - 439
   * - ``dither``
     - dither across a bin edge: back to back, with 0 to 5 idle cycles between sets, and in visits of 1 to 3 sets, in the learning track and in seven judged tracks, one of them across the edge between bins 511 and 0, each followed by a read of both bins
     - 1,058
     - 222
     - 53
   * - ``sweep``
     - reads of bins 508 to 511, 0 and 1 right after the power-up sweep, after a ``CLEAR`` sweep that starts behind write-backs of bins 511 to 508, and after a core reset asserted behind the same write-backs
     - 43
     - 19
     - 61

The sets column is ``SETS`` at the end, which counts from the last clear sweep. Each run takes 1.2 to 1.6 s in Verilator at 6.667 ns (``make forward-bench``), and 1.9 to 2.1 s with coverage in sign-off.

Flag latency test
-----------------

``tests/flag_latency_tb.sv`` reads ``u_runb.flag5`` by name, so it is an own test (``make flag-latency``) and not an extra bench. After a learning track it presents, on each channel, a set with a residual of 1000 against an estimate and MAD of zero, once between sets at the estimate and once between idle cycles. The flag register must show that channel's bit exactly 5 edges after the edge at which the set entered the input register, and nothing at the other 8 edges read. Two sets that must not flag (a residual near -500, and a residual of 0) must leave it low at all 9 edges. ``FLAG_LATENCY_REG`` and ``FLAG_LATENCY`` select release 1.3's ``flag4`` at 4.

Results
-------

Release 1.3 is the trunk at b4b7b59. Release 1.4 is a copy of this branch with the ``rtl/`` of branch rtl150 at 7ba0325.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.3
     - release 1.4
   * - ``make forward-bench``
     - 4 runs pass
     - 4 runs pass
   * - ``make flag-latency`` (``flag5``, 5)
     - does not build: ``Can't find definition of 'flag5'``
     - 10 checks pass
   * - ``make flag-latency FLAG_LATENCY_REG=flag4 FLAG_LATENCY=4``
     - 10 checks pass
     -

The faults below are copies of the channel or the run builder with a patch from ``tests/faults``. Release 1.3 has three write registers (w1 to w3, distances 1 to 3). Release 1.4 forwards distance 1 from the filter state, which is the word that w1 loads at that edge, and distances 2 to 4 from ``wr``, ``w2`` and ``w3``. The patches are therefore named by distance. The patches for release 1.3 are in commit 56f8177, and those for release 1.4 replace them.

.. list-table::
   :header-rows: 1

   * - fault
     - ``learn``
     - ``shift``
     - ``dither``
     - ``sweep``
     - first error of the checked run
   * - 1.3: w1 dropped
     - fail
     - fail
     - fail
     - pass
     - ``[learn] haze record 2 is 609 579 557 452, expected 1391 1324 1271 1034``
   * - 1.3: w3 dropped (distance 3)
     - fail
     - fail
     - fail
     - pass
     - ``[learn] haze record 44 is 37243 37114 37223 37215, expected 867 574 824 805``
   * - 1.3: oldest searched first
     - pass
     - pass
     - fail
     - pass
     - ``[dither] haze record 6 is 516 393 733 265, expected 706 506 1064 386``
   * - 1.3: sweep past the write registers
     - pass
     - pass
     - pass
     - fail
     - ``[sweep] haze record 20 is 2816 2920 3282 2747, expected 1886 2157 2231 1751``
   * - 1.4: distance 1 dropped
     - fail
     - fail
     - fail
     - pass
     - ``[learn] haze record 2 is 609 579 557 452, expected``
   * - 1.4: distance 4 dropped
     - fail
     - fail
     - fail
     - pass
     - ``[learn] haze record 47 is 37279 37331 37693 37603, expected``
   * - 1.4: oldest searched first
     - pass
     - pass
     - fail
     - pass
     - ``[dither] haze record 6 is 516 393 733 265, expected``
   * - 1.4: sweep past the write registers
     - pass
     - pass
     - pass
     - fail
     - ``[sweep] haze record 21 is 2140 2124 1467 2050, expected``
   * - 1.3: ``flag4`` one cycle late
     - 
     - 
     - 
     - 
     - all 8 flagged sets at edge 5, 4 expected
   * - 1.4: ``flag5`` one cycle late
     - 
     - 
     - 
     - 
     - all 8 flagged sets at edge 6, 5 expected

``make forward-bench-selftest`` and ``make flag-latency-selftest`` repeat these on the patches in the tree, and require the named run to fail on a record and not on a build error or a time-out. The three forwarding faults of release 1.4 are faults of ``hds_top_150`` in the command form (``make forward-bench``), since an extra bench does not count as the bench check.

Sign-off
--------

``signoff run signoff/hds_top_150.toml --only lock,design,bench,coverage`` on the trunk's RTL with the forward bench listed (``build/s-cov``, commit 8d2e58f) passed lock and design. It failed bench on the main bench's run ``apb_reset`` (``bench: strobe 78 cycles after a configuration transfer``), and coverage stopped with an error on the same run before it reached any extra bench. The bench check runs the main bench alone. The main bench's 12 runs took 63 s, against the 40 s that sign-off asks for.

To see the extra bench inside coverage, two diagnostic configurations in the build folder left out the failing parts. With ``apb_reset`` left out of a copy of the design file (``build/s-cov-diag``), bench passed and coverage stopped on the table reset bench's run ``words`` (``the reset one clk_core cycle before the write did not meet a write in flight``). The four forward runs had passed by then. With the table reset bench left out as well (``build/s-cov-diag2``), coverage passed with 100.0% of lines and 99.5% of branches, which sign-off credits to the design's own bench alone, since only that bench binds at a release. Both failing runs come from benches that this work does not change, run at 6.667 ns.

The faults check ran on the copy with release 1.4's RTL (commit b943cfd), with a configuration that holds the three forwarding faults alone (``build/try150/build/s-faults``). It passed 3 of 3 items in 235 s, and for each fault ``make forward-bench`` exited with 2 and printed the line that the fault names (``forward bench run learn failed`` for distances 1 and 4, ``forward bench run dither failed`` for the order).

Not covered
-----------

- Verilator starts the write registers at zero, so the power-up sweep's fill is only judged by sign-off's gate-level runs from random starts. Here the sweep run sees the fill after a ``CLEAR`` sweep and after a core reset, where older words are in flight.
- A read that meets its write at the macro's edge (distance 4, or 3 in release 1.3) relies on the macro model, which returns the inverted word. The bench cannot tell how the real macro orders them.
- The write register that ``w1`` feeds keeps its word until the next write, and the later ones copy it every cycle, so after idle cycles or sets in the left bin the word stands in all of them. Only the fill with sets in other bins pushes the word into the last register, which is why dropping that register fails the probe at distance 4 (3 in release 1.3) with that fill alone.
- Only the dither run catches a wrong order between two write-backs of one bin. The probes of ``learn`` and ``shift`` have one write-back of the bin in flight.
- In the learning track the MAD of the word read is seen only through the judged reads that follow the track.
- ``MINRES`` is 0 throughout, and no configuration changes within a forward run.
- The flag latency test reads ``flag5`` alone. The alignment of ``pres5``, ``pos5`` and ``mask5`` with it is judged only through the records of the forward bench and the main bench.
- The mutants check of sign-off was not run with the forward bench, and the faults check was not run with the level's whole configuration.
