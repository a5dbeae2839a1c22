Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. A second set of cases was worked through the plan and the requirements later. Every case below held for the plan as it was written. The fixes are in the specification, and the bench runs named in the last column cover them (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A particle across the track seam gives a run cut at position 4095 and one starting at 0 that overlaps nothing of the track before, so one defect closes as two records with half the sums each.
     - serious
     - A run that the strobe cuts while the next set is flagged marks the next run as its continuation, and the grouper merges the two objects.
     - ``seam``
   * - DR-2
     - Ids D, A, B; B is merged into A in one track and A into D in the next. Nothing re-points B to D, so B closes alone or leaks its id.
     - serious
     - Every alias entry that points to a new child is re-pointed to the root in the same cycle.
     - ``merges``
   * - DR-3
     - A drifting scratch broken once a track makes a child each track. Children held until the root closes exhaust the 256 ids after 255 tracks.
     - serious
     - A child is folded into its root at the second boundary after the merge. Its number is free once the fold has been issued, and its alias entry is removed at the next boundary.
     - ``ids``
   * - DR-4
     - Runs on X, Y, X back to back: the third reads X at the edge of the first's write, and a one-stage forward does not cover it.
     - serious
     - A read compares its number with every write in flight and takes the newest value.
     - ``burst``
   * - DR-5
     - Dither at a position edge retires a previous run too early, a backward step gives start after end, and a strobe away from angle 0 keeps runs near 4095 in the window all track.
     - serious
     - Positions are the running maximum of the angle from the strobe, adjacent positions overlap, and a run retires only when more than one position behind.
     - ``seam``
   * - DR-6
     - An APB reset clears a transfer toggle, the core sees an edge and copies the APB defaults. A pending table write can see its address clear inside the capture window.
     - serious
     - A four-phase level handshake that a reset can only withdraw, each domain's reset state synchronized into the other, and the APB defaults sent once after an APB reset.
     - ``apb_reset``, ``table``
   * - DR-7
     - Two configuration writes return a toggle to 0 and a core reset then leaves the core on defaults while APB reads the host's values. A table read pending at the reset ends OKAY with cleared data.
     - serious
     - The APB side sends the whole configuration after a core reset, and an access that meets the core in reset ends with PSLVERR.
     - ``core_reset``
   * - DR-8
     - Run store port B data with the macro clock at -0.8 ns: about -0.1 ns hold slack at the slow corner and about 0 at the fast corner, so a fast-only repair inserts nothing.
     - serious
     - Hold is repaired with the slow and fast corners active together.
     - slow-corner hold in the full sign-off run
   * - DR-9
     - Counting from reset gives 0.9974 for a correct design, and counting after the sweep every set is taken, so the figure cannot fail.
     - moderate
     - The workload counts from the end of the sweep, and ``SETS`` stops at the first loss of any kind.
     - ``workload``, ``backpressure``
   * - DR-10
     - ``rst_core_n`` asserting just before a table write's clock edge clears address, data and enables inside the macro's setup window.
     - moderate
     - Registers that drive macro enables take a reset whose assertion is synchronized to clk_core.
     - ``table``, crossings in sign-off
   * - DR-11
     - With one scan clock on both ports, every configuration crossing is a hold path in shift, about 110 bits of hold buffers on paths that are asynchronous in function.
     - moderate
     - Two scan clocks, asynchronous to each other.
     - shift-mode timing in sign-off
   * - DR-12
     - The run store and the response table cover the centre of both long edges, and the macros block Metal1 to Metal4, so centre pins detour 200 to 350 um.
     - moderate
     - Pins only in channels, with the channels beside the table at least 70 um wide.
     - floorplan check in CI, first global route
   * - R-1
     - Estimate 1000, MAD 4, shift 6, K = 4, haze rising to a steady 1040: both steps floor to zero, so the bin is flagged on every revolution.
     - serious
     - A pseudo-random value below 2^shift is added to the sample ahead of the filter, so the mean step is exact.
     - ``filter``
   * - R-2
     - A strobe at angle 0x2000 and a step back to 0x1FFF make the relative angle 0xFFFF, so every later run of the track sits at position 4095.
     - serious
     - The step is taken from the furthest angle as a signed value, and only positive steps move the position.
     - ``seam``
   * - R-3
     - A current run [105,200] enters the queue only when it ends, after the window has retired the previous run [100,110] of its object. A run cut by the strobe is still queued when the halves swap.
     - serious
     - The track boundary is queued in the run FIFO, and the window retires against the start of the oldest run not yet grouped.
     - ``merges``, ``seam``
   * - R-4
     - Runs on objects 7, 8, 9, 7 back to back: the fourth reads 7 at the edge of the first's write, when the two forwarded values belong to 9 and 8.
     - serious
     - Each written value is kept for one more cycle as a third forwarded value, newest first, for folds and closes too.
     - ``burst``
   * - R-5
     - ``apb_presetn`` falls just before the core captures a configuration whose request it has already synchronized, so the shadow registers take a mixture of old and default bits.
     - serious
     - The configuration is sent from transfer registers without reset, loaded only outside reset while request and acknowledge are low.
     - ``apb_reset``
   * - R-6
     - A scratch flagged for longer than the longest run ends one run at the limit and starts another that nothing merges, so two records leave with parts of the sums.
     - moderate
     - A run cut at the length limit while the next set is flagged also marks the next run as its continuation.
     - ``seam``

The change of release 1.1 (minimum residual) was reviewed in the same way before its RTL was written. Its three cases follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - With MINRES held only in the APB register and the core's active word, a MINRES write one APB cycle after a K write changes bits while the core captures the held word (0x00FF to 0x0100 caught as 0x0000 for a whole track). Without a copy in the channel, the set before a strobe set is judged with the new MINRES and the old K.
     - serious
     - Each MINRES field takes the path of K: APB register, transfer word, held word, active word and a copy in the channel beside K (320 flip-flops and four compare bits). The ECO's size and its cells-added goal are derived from this.
     - ``minres`` (back-to-back K and MINRES writes, a change at a strobe set)
   * - DR-14
     - A compare that gates the 1.0 flag puts the multiplier in the changed register's cone, so equivalence must prove the kept multiplier gates against a freshly synthesized one, and copying the fresh cones instead removes 1.0 cells in every channel tile.
     - moderate
     - The compare is a registered bit of its own, ANDed with the flag at the run builder's E4 flag register, and the ECO copies the fresh cones of changed registers only.
     - ``make eco1-equivalence``, before placement: every point proved
   * - DR-15
     - The configuration decode of 0x000 to 0x01C is full. Widening it aliases ``INFO`` onto ``CTRL``, and MINRES0 at 0x024 breaks the unmapped-address test there and leaves channel 0 unable to flag after it.
     - moderate
     - MINRES0 to MINRES3 at 0x030 to 0x03C with a decode of their own. 0x024 to 0x02C stay unmapped.
     - the eleven released runs unchanged on release 1.1, and ``minres``

Release 1.2 (area and power recovery) was reviewed in the same way, with the whole plan, before its changes were made. Its three cases follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - A table write to word 37 is performed at a clk_core edge and acknowledged. ``rst_core_n`` asserts 2 ns later and clears the acknowledge before the APB side's synchronizer sees it, so the access ends with ``apb_pslverr`` although the word was written. In the mirror case a reset 1 ns after the APB side has seen the acknowledge ends the access normally while the core entered reset during it. The rule "error and no effect" cannot hold across the crossing.
     - moderate
     - The outcome is decided on the APB side by what it sees first: the acknowledge (normal end, write performed) or the core's reset state (``apb_pslverr``, a table write may have been performed). The host reloads the table after a core reset (interface document, Resets).
     - ``make table-reset``: both windows in a sweep of the reset's assertion time
   * - DR-17
     - With the table's enables reset at a clock edge but its address and data registers cleared asynchronously, a core reset 3 ns after the edge that sets up a write leaves the enables active while address and data read 0, and the table writes 0 into word 0.
     - serious
     - Every register that drives a macro's address, data or mask pin has no reset. The object number of the slice commands, which is also part of the run store's write data, had one and loses it in release 1.2. No other register gains or loses a reset.
     - ``make table-reset``: a core reset around a table write leaves the other 511 words unchanged. ``make reset-compare``: the registers of release 1.1 and 1.2 by reset, and those on macro pins
   * - DR-18
     - A spare cluster with its 32 input pins on one tie cell breaks the limit of eight pins a tie cell and the library's fanout of 8, and its inverters and buffer sit on a constant net. 40 clusters take 10,016 um2, about 2% of standard-cell area, and at 1% two rows cannot keep every flip-flop within 200 um of a cluster.
     - moderate
     - Four tie cells a cluster, and spare inputs as the one named exception to the constants rule. The count of 40 is set by the reach of 200 um, and the 2% of the plan was never a requirement of its own, so the count was kept. As built, 40 clusters of 261.3 um2 take 10,451 um2, 1.12% of 931,636 um2 of standard cells, and every flip-flop lies within 175.1 um of a cluster (signoff-11).
     - ``make check-spares`` and ``make check-constants`` in ``make signoff``

The change of release 1.3 (discard marking) is made in the metal layers alone, with spare cells of release 1.2 and no added cell. Its three cases follow; the make targets that cover them are those of commit 2e2d46d.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - The spare flip-flop that becomes ``u_cdc.discarded`` is hung on the nearest clk_core leaf with room for one more sink. Of the 438 such leaves of release 1.2 that drive flip-flops alone, 436 lie behind a clock gate that opens only for its own registers, so the flag misses a discard, or keeps its value past a sweep start, in every cycle in which that gate is closed.
     - serious
     - The flip-flop takes a free-running leaf, with no clock gate between the clk_core root and the leaf and fewer than 8 sinks, found by query on the routed database (``clknet_leaf_296_clk_core``, driven by ``clkbuf_leaf_296_clk_core``).
     - ``discard`` on the ECO's routed netlist (sign-off ``gatesim`` on ``hds_top_eco2``, PASS in signoff-12), ``make eco2-equivalence``
   * - DR-20
     - A metal-only change adds no hold buffer, and the flow's hold repair cannot run on it. The scan hops into and out of the spare flip-flop are bare wires from Q to SCD, and with the flip-flop on another leaf than its chain neighbours the wire alone must cover the skew between the leaves at the fast corner.
     - serious
     - The flip-flop joins its chain between two sinks of its own leaf (``u_runb.pos4[6]`` and ``u_runb.pos3[9]``, chain 3). Every new path and every other sink of the leaf is timed for hold at the fast corner in both modes before routing, and a scan hop with less than 0.05 ns takes an inverter pair of spares of its cluster.
     - ``make eco2-edit``: hold before routing at the fast corner in ``func`` and ``shift`` (worst new path +0.244 ns, worst other sink of the leaf +0.084 ns, no inverter pair used). ``make eco2-routed-paths`` on the routed layouts: new paths at least +0.221 ns, the leaf's other sinks at least +0.093 ns against +0.100 ns in release 1.2. Sign-off's ``slack`` on ``hds_top_eco2`` in signoff-12: PASS, worst hold +0.023 ns
   * - DR-21
     - A change that edits the C6 valid bit and adds the flag leaves ``DISCARDED`` unread. ``STATUS`` bit 11 is a constant 0 in release 1.2, so the held status register ``u_cdc.hold[11]`` has no term for it, and a read returns 0 while the flag is set.
     - moderate
     - ``u_cdc.hold[11]`` is the third changed register. Where ``STATUS`` is selected, the value that it takes at the start of an access gains the flag through two spare cells in front of its select gate (``spare26_a21oi_0``, ``spare26_inv_0``).
     - ``make eco2-cones`` (exactly three registers change), ``make eco2-equivalence`` (every register of the patched synthesis paired, no open point), and the status reads of ``discard``

Release 1.4 runs clk_core at 150 MHz. Its three cases follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - The plan set the 512-word macros at -1.0 ns and left their capture registers at the median. The read needs 6.62 x 1.05 + 0.31 + 0.25 = 7.51 ns (7.60 ns at 6.70 ns), so the lead must be at least 0.84 to 0.93 ns, and the clock paths' own derate takes about 0.13 ns where the macro's feed and the register's branch part. An achieved -0.92 ns, which the 100 ps check passes, then leaves -0.05 to -0.14 ns, and the 1.2 ns limit leaves no room to move the macros further.
     - serious
     - The separation is planned: the capture registers of the six 512-word macros are late groups at +0.3 ns, 1.3 ns after their macro, which leaves about +0.04 ns with both tolerances against it. Each reason in the schedule table states the derate and tolerances that it covers.
     - ``make check-schedule`` on the routed layout, and sign-off's slow-corner setup on every macro read (``make signoff``)
   * - DR-23
     - The plan formed the flag's product a stage earlier, within the spare latency cycle, and gave the same cycle to the filter as a fallback. The product's operand is the state multiplexer's output, which no earlier register holds, so a bit-exact product needs a register after it, which takes the spare cycle, and the filter fallback then makes the latency 6 against the limit of 5.
     - serious
     - The deviation and the residual are registered at E4, and the product and both compares move into the transport stage to the run builder's E5 register. The spare cycle is the profile stage between the capture register and the filter, from the start, and the forwarding of write-backs in flight covers distances 1 to 4 (specification, Release 1.4).
     - The extra bench ``forward_tb`` (runs ``learn``, ``shift``, ``dither``, ``sweep``: every distance from 1 to 6 cycles, dither across a bin edge) with three faulty copies under ``[[fault]]``, and ``make flag-latency`` (the flag at the run builder 5 edges after the input register)
   * - DR-24
     - The plan set every bound from 6.667 ns, the shift mode's reset bound too. In ``shift`` the reset pins reach about 2,000 reset pins through the bypass, and 1.3 had +1.917 ns of shift setup on that bound at 8.333 ns, so 6.667 ns would leave about +0.25 ns, or less with the later groups.
     - minor
     - In ``shift`` the reset bound follows the scan clock, as the scan ports' budget does (a quarter of the scan period), with its own written reason; only the ``func`` bounds follow 6.667 ns.
     - sign-off's ``slack`` in ``shift`` and ``make report-exceptions``

Release 1.5 adds a memory built-in self-test of the ten macros. Its five cases follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-25
     - The plan clock-gated the collars while no test runs and cleared the test's busy state at once on a core reset, like every control register. The registers that drive the macro enables take the macro reset, which asserts two clk_core edges after the pin. From an all-ones start, as gate-level runs and silicon can have, the busy bit clears, the gate shuts, and the test enable stays at 1 after the reset: the macro ignores its functional pins and the records differ from the model. With the clock running, a reset in mid-test also drops the test's memory enable and the test enable at one edge, against the plan's own quiet-cycle rule.
     - serious
     - The registers that drive the test enable and the test's memory, write and read enables are never clock-gated. The access enables take the macro reset at its first edge and the test enable one edge later.
     - The four-state reset check (``make xcheck``, ``make xcheck-netlist``) over every test enable and collar enable, and the bench's core reset in mid-test
   * - DR-26
     - The plan emptied both output FIFOs at a start. After a clear sweep with ``dfct_ready`` held low, the objects that close at the queued boundary wait at the port while the core idles, and a start would lower ``dfct_valid`` with no transfer, against the rule that valid and data hold until the transfer.
     - serious
     - A start is accepted only while both output FIFOs are empty, and otherwise ends with ``apb_pslverr`` and no effect. Open objects are emptied by the start and give no record.
     - The bench's starts with a record waiting at the defect port and at the haze port
   * - DR-27
     - The plan's fail injection inverted one bit of every read in the last element, and the result kept only the first failing address and bit. The fail flag is sticky and the result holds the first failure, so a comparator bit stuck at equal or a result bit stuck at 0 reads as good logic, and the injected result is always address 0, bit 0.
     - serious
     - Each collar keeps a sticky 32-bit failing-bit mask and the first failing address, and injection starts at a host-chosen address, so a test reads the mask as all ones and the address as chosen. Two tests (0x155 and 0x0AA) show every comparator bit and address bit in both states.
     - The bench's injection into each macro at two addresses, and the mutants of the collars, which the main bench catches
   * - DR-28
     - The profile read enable of release 1.4 follows ``smp_valid`` in every core state, so with sets presented during the test the profiles' functional memory enable is high around the change of the test enable, against the quiet-cycle rule.
     - minor
     - Every functional access enable of every macro is held low from the cycle before the test enable rises to the cycle after it falls.
     - The SRAM wrappers' quiet-cycle assertion, in the bench's case with sets presented during the test
   * - DR-29
     - A sign-off bench cannot see inside the block, so it cannot check the quiet cycles. The 1.4 bench already has the twelve runs that sign-off allows and takes 59 s against its 40 s guidance. The plan's collar also left the macros' test bit mask at its 1.4 tie-off of 0, with which the macro model writes nothing.
     - minor
     - The quiet-cycle assertion lives in the SRAM wrappers and is off while ``scan_en`` is high. The test's cases join the bench's twelve runs, and the bench and model of release 1.4 run on the 1.5 RTL as an own check outside sign-off's repeated runs. The test bit mask is all ones on every port that the test writes.
     - The bench's time measured alone, ``make quiet-cycles-selftest`` (the assertion fires on a faulty copy), ``make bench-1-4``

Release 1.6 lays the design of release 1.5 out again for a 3 mm slot. One reviewer worked through its plan, recomputing the figures by hand from the flow settings of release 1.5, the SRAM LEF files and the records of release 1.5, and nothing was run for the review. Its five cases follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-30
     - The plan took a core of 3,000 um. The four slices take 2,811.3 um, and with the 40 um channel between O0 and O1 and 20 um at each end, each record channel is left (3,000 - 2,811.3 - 40 - 40) / 2 = 54.3 um. Its 66 pins at 0.96 um need 65.3 um with one pitch at each end, so the pin stage stops. The outline is fixed at the first floorplan and cannot be widened later.
     - serious
     - The core's width is taken from the north row with its channels, 3,031.3 um and at most 3,050 um (3,032.64 um once each macro step falls on the site grid), and the core is 346 rows high. The die is 3,051.84 x 1,323.00 um, under the ceiling.
     - ``make check-floorplan LEVEL=hds_top_3mm`` (the width, the starting utilization and each channel's width against its pins)
   * - DR-31
     - The plan put RS and TBL on the centre line with the run builder, grouper, classifier and sequencer between them. In the 951 um band the two macros and their 100 um gaps leave 340 um between their pin edges, about 0.22 mm2 of rows, half of it taken by the two collars. The four units' flip-flops alone take 0.35 mm2 in release 1.5, 0.58 mm2 of rows at the placement density of 0.60, so they would spread about 1.8 mm wide over the channel-1 and channel-2 tiles.
     - serious
     - RS and TBL are placed from the areas of the units around them. The centre units get a region sized from their placed area, each channel tile keeps its region, and the path lengths are measured at the first placement.
     - the first placement's record of unit regions, path lengths and placed setup, before routing (run record *Release 1.6*)
   * - DR-32
     - The plan ran the clock trunk north up the centre line. The root pin lies under a centred RS, and the trunk stays on Metal4 and Metal5, where Metal4 is blocked over the macros and Metal5 runs east and west with the grid straps, so the trunk would detour about 350 um.
     - minor
     - The trunk runs in a lane clear of both band macros, given in the level's settings, and the band macros' early taps are checked on the first tree.
     - the schedule stage's offsets on the first tree (its ``rounds.txt``), and ``make check-clock-tree`` and ``make check-schedule`` on the routed layout of ``hds_top_3mm``; the lane's clearance in ``make check-floorplan``
   * - DR-33
     - The plan centred TBL under the north row, over the defect channel between O1 and O2. The 66 defect nets would run 170 to 200 um sideways in the 100 um gap that holds the O1 and O2 collars, where the slices' pin-edge tiles were already the busiest of release 1.5.
     - minor
     - No band macro lies over a record channel, the centre sample channel or the trunk lane. TBL is centred under O2 alone.
     - the congestion table along the pin edges and channels at global route (``make congestion-global-route LEVEL=hds_top_3mm``), and the floorplan check's clearances of the band macros
   * - DR-34
     - The spare stage places two rows of clusters at a quarter and three quarters of the band. In the 951 um band the band's edges lie about 233 um from the nearest row, more where RS is counted with the south row, so the spare check's reach of 200 um fails.
     - minor
     - Three staggered rows of 16 clusters (48), with a cluster that falls on a band macro moved beside it. The worst distance is then about 182 um.
     - ``make check-spares LEVEL=hds_top_3mm`` on the finished layout

Release 1.7 changes the grouper. Its two cases were found with the inputs below on the RTL of releases 1.5 and 1.6, and the bench now runs each of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-35
     - 200 one-set objects in one track close at the boundary after the next, and the track after that opens 100 new ones. The closed numbers came back only at the boundary after their close, so 44 runs found no number (``OVF_IDS`` 44, ``LOSS``) with at most 200 objects open. A run that found no number was dropped even when one had come free since.
     - serious
     - A number is free once its close or fold has been issued. New objects take the numbers free at the boundary first, then the folded ones and then the closed ones, each kind in ascending order, and a run waits for a number that its boundary's folds and closes will free (Grouper, Object numbers).
     - ``numbers``, and ``make grouper-bench`` at GROUP_WINDOW 2 and 8
   * - DR-36
     - One-set runs at every second position, each touching exactly the two runs of the track before, at GROUP_WINDOW 2 (and three-set runs touching three at GROUP_WINDOW 3). Each run took four grouper cycles, because the store was read one run ahead of a full window and a run could not be compared with an entry loaded in the same cycle, so the run FIFO overflowed (``OVF_RUNFIFO`` 38 by the seventh track) while no window overflowed.
     - serious
     - The store is read up to four runs ahead of a full window into a queue behind its capture register, and a run is compared with the entry loaded in the same cycle and with the stored run after it, so such a run takes 1.5 grouper cycles at GROUP_WINDOW 2, against runs that end every second cycle (Grouper, Window and Rate).
     - ``window_pairs``, ``window_full``, and ``make grouper-bench`` at GROUP_WINDOW 2, 3 and 8
