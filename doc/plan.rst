Tikopia-HDS specification
=========================

Tikopia-HDS separates haze from defects in the four collection channels of a wafer-surface scanner. It takes one set of four 16-bit samples per cycle of the 120 MHz sample clock, with the spindle angle and a track strobe. For each channel it keeps a background profile of 512 angular bins, flags samples that stand out from the background, builds runs of flagged samples, groups runs of neighbouring tracks into objects, and classifies each object when it closes. It sends a 64-bit defect record for each object and a 64-bit haze record for each bin of each track. The host configures it over APB on its own clock.

The block is one flat level, ``hds_top``, in IHP SG13G2. It has ten SRAM macros and an estimate of about 31,000 placed cells, which stays the target. As built at GROUP_WINDOW 2 (run ``signoff-8``), it has 37,935 cells after synthesis (36,350 without buffers), 45,778 after placement and 49,648 after finish, and CI gives the same counts through placement. The ports, registers and record formats are in the interface document. This document gives the function exactly, the pipeline, the clocks and resets, and the physical plan.

The measured counts are above the estimate for several reasons. The synthesized netlist holds 8,977 flip-flops, of which the entries of the run FIFO and the two output FIFOs make 2,864 and the grouper's object and alias tables 1,152. Every register is kept by name and polarity so that equivalence can pair it with the RTL, and none is merged. The placed layout adds 2,407 tie cells, one on each tied BIST and delay pin of the macros, and about 5,400 buffers and inverters from port buffering, repair and the scan enable tree. The scan flip-flops replace the plain ones one for one and add area, not cells. Finish adds the clock tree with its delay cells, the reset trees and 2,140 hold buffers. The window changes the count by about 300 cells a step, so no value in the accepted range comes near the estimate (run record *Choice of GROUP_WINDOW*).

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_ch0`` .. ``u_ch3``
     - ``hds_channel``
     - input register, background tracker and residual detector of one channel, with its profile macro
   * - ``u_runb``
     - ``hds_run_builder``
     - sequencer (sweep, tracks, active configuration, position), flag combine, runs, run FIFO
   * - ``u_group``
     - ``hds_grouper``
     - run store, compare window, object numbers, merges, folds and closes
   * - ``u_obj0`` .. ``u_obj3``
     - ``hds_obj_slice``
     - one 32-bit slice of the object records, with its macro
   * - ``u_class``
     - ``hds_classifier``
     - log ratios, response table, size and type, defect FIFO
   * - ``u_haze``
     - ``hds_haze_out``
     - haze record rule and haze FIFO
   * - ``u_apb``
     - ``hds_apb_regs``
     - APB slave and configuration registers (clk_apb)
   * - ``u_cdc``
     - ``hds_cdc``
     - configuration transfer, status and table access between the domains, status counters

The macros, clock gates and synchronizers are reached through wrappers: ``hds_sram_2p_512x32``, ``hds_sram_2p_256x32``, ``hds_sram_1p_512x32``, ``hds_clock_gate`` (sg13g2_slgcp_1 with its test enable on ``scan_en``), ``hds_sync`` (two flip-flops) and ``hds_reset_sync`` (asynchronous assertion, two-flop release, bypassed under ``scan_en``). The package ``hds_pkg`` holds the sizes, among them ``GROUP_WINDOW`` (planned 4, accepted 2 to 8, set to 2 as the value nearest the planned cell count). Each entry of the run FIFO and of the two output FIFOs is written through its own clock gate, so its bits need no hold mux.

Pipeline
--------

The stages are counted from the input register, E0, which takes the presented set.

.. list-table::
   :header-rows: 1

   * - stage
     - channel
     - run builder and sequencer
   * - E0
     - sample and bin registered, profile read address presented
     - valid, strobe and angle registered
   * - E1
     - profile macro samples the bin
     - take, track, learning, shift and sweep decided and registered (broadcast ``ctl``)
   * - E2
     - profile word captured beside the macro pins
     -
   * - E3
     - filter state, residual and flag registered
     -
   * - E4
     -
     - four flags and positive residuals registered, runs formed
   * - E5
     -
     - run queued

The latency from the input register to the flag at the run builder is 4 cycles, against a limit of 5. The spare cycle is kept for transport along the strip.

Sequencer
---------

The sequencer in ``u_runb`` decides at E1 for each presented set whether it is taken. Its states are sweep, idle and processing, as the interface document describes. A clear sweep lasts 516 cycles: 4 cycles in which write-backs already in flight finish, then one write of zero to every profile word, bin 0 first. The filter state of every channel is discarded at the start of a sweep, the dither generators are reloaded, and the status counters are cleared. After the sweep the sequencer idles until a strobe set.

At a strobe set the configuration that ``u_cdc`` has delivered since the previous strobe set becomes active. The active configuration travels with the set: the shift, K and (release 1.1) MINRES values are broadcast at E1 with the set and registered by the channels for E2, and ``MASK`` is applied at E4 to the sets taken under it. A track boundary is queued in the run FIFO at every strobe set at which processing was on before the set or is on from the set. The learning track is the first track processed after a sweep. In it no flag is raised and the filters use a shift of 2.

The sequencer also keeps the position of each taken set, by the rule in the interface document, and passes it to the run builder at E4.

Background tracker
------------------

Each channel keeps, for each of 512 bins, a 16-bit haze estimate and a 16-bit mean absolute deviation (MAD). The profile word of a bin is ``{estimate, mad}`` with the estimate in bits 31:16. A visit is a sequence of taken sets in one bin with no taken set of another bin between them. Idle cycles and pauses in processing do not end a visit. The state of a visit is held in the filter registers (``filt_est``, ``filt_mad``), loaded from the profile at the first set of the visit and written back through port B when the visit ends.

For a taken set with sample x, let e and m be the estimate and MAD before the set, s the shift (``SHIFT``, or 2 in the learning track) and r the dither value of the set. Then:

- residual ``res = x - e``, a signed 17-bit value;
- positive residual ``pres = max(res, 0)`` and deviation ``dev = |res|``, both 16 bits;
- new estimate ``e' = e + ((x + r - e) >>> s)``, with an arithmetic (flooring) shift;
- new MAD ``m' = m + ((dev_prev + r - m) >>> s)``, where ``dev_prev`` is the deviation of the previous taken set; at the first set of a visit the MAD is not updated (``m' = m``);
- flag, outside the learning track, when ``res > 0`` and ``16 * res > K * m``, with K the channel's 8-bit threshold multiple (4 fraction bits), and, from release 1.1, also ``res > MINRES``, with MINRES the channel's 16-bit minimum residual.

Neither update leaves the 0 to 65535 range, so no clamp is needed. The MAD thus takes one step for each set of a visit after the first, from the deviation of the set before it, and the deviation of the last set of a visit is not used. This keeps the MAD update two adders long.

The dither value lets a 16-bit state settle exactly on the mean of its input. Without it, an estimate 40 below a steady level with a shift of 6 never moves, because each step floors to zero. Each channel has a 16-bit Galois LFSR (taps 0xB400, shifting right, the taps applied when the bit shifted out is 1). It is loaded with the channel's seed (0x1D2B, 0x3A5C, 0x4E71, 0x6B93 for channels 0 to 3) at a core reset and at every sweep start, and steps once at every taken set. The dither value of a set is the LFSR value before its step, masked to its low s bits. It is added to the sample ahead of the estimate loop.

Profile macro timing. Port A reads the bin of every presented set, with the address taken from the E0 register, so the macro samples it at E1. The word is captured at E2 in a register beside the macro pins, with no logic after the macro output. The filter runs from E2 to E3. Its state input is, in order of priority: the filter registers if the set continues a visit; otherwise the newest of the three write-backs in flight to the same bin; otherwise the captured profile word. The write-back of a visit is registered at E3 of the set that leaves the bin (write register ``W1``), written by the macro at the next edge, and held for two more cycles (``W2``, ``W3``), because a read at the edge of a write, or up to two edges before it, does not see that write. The macro has no collision handling, so these three are forwarded. The estimate update closes in one cycle, which is the first of the two register loops of the design.

Residual detector
-----------------

The residual, positive residual and flag of each channel are registered at E3 and again at E4 in ``u_runb``. A set is flagged when any channel enabled in ``MASK`` flags.

In release 1.1 each channel also registers at E3 whether ``res > MINRES`` (``above``), a bit of its own beside the 1.0 flag, so the filter loop, the profile read and the flag's cone with its multiplier are as in 1.0. The run builder ANDs each channel's flag with its ``above`` bit at the input of its E4 flag register, one stage ahead of the ``MASK`` combine, so that only those four registers take a new cone. The latency stays at 4 cycles. With every ``MINRESn`` at 0 the AND changes nothing, because a flag already implies ``res > 0``, and the records are exactly those of 1.0.

Run builder
-----------

A run is a sequence of flagged sets in one track. It ends at the first unflagged taken set, at a strobe set, or after 1024 sets. A run carries:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``start``, ``stop``
     - 12, 12
     - positions of its first and last set
   * - ``sum0`` .. ``sum3``
     - 20 each
     - sums of the positive residuals of the four channels, saturating at 2^20 - 1
   * - ``peak``
     - 12
     - largest positive residual of any channel in the run, bits 15:4
   * - ``cont``
     - 1
     - the run continues the run before it

The sums and the peak take all four channels, whatever ``MASK`` holds. A run that ends at a strobe set or at its length limit, while the next taken set is flagged, is cut, and the run that starts at that next set is its continuation (``cont``). At a strobe set the next set is the strobe set itself. A continuation joins the object of the run before it, so a defect on the track seam, or one longer than 1024 sets, stays one object. A sweep clears any pending cut.

Ended runs and track boundaries enter the run FIFO (16 entries). A boundary rides on the run that the strobe ended, or takes an entry of its own. A run that finds 15 or more entries in use is dropped and counted (``OVF_RUNFIFO``). A boundary whose run is dropped takes an entry of its own, and a boundary that finds the FIFO full is lost and counted, so two tracks are then grouped as one. Runs end at most every second cycle except at cuts.

The run builder also gives the grouper the position against which it may retire previous-track runs: the start of the run at the head of the FIFO, else the start of the open run, else the position of the last taken set. It gives none while a track boundary is at the head of the FIFO.

Grouper
-------

Objects have numbers 0 to 255. Each number is free, an open object (a root), a child (merged into a root and not yet folded), or closing. The run store is one 2P 512x32 macro in two halves of 256 runs. The runs of the current track are written in order into one half, while the runs of the previous track are read in order from the other. A store word is ``{object[7:0], stop[11:0], start[11:0]}``.

Comparison. Two runs overlap when their position ranges overlap or touch, so a previous run p and the current run c overlap when ``p.start <= c.stop + 1`` and ``p.stop + 1 >= c.start``. For each current run, in queue order, the grouper forms a list of candidate objects: first, for a continuation, the object of the run grouped just before it; then the objects of the previous-track runs that overlap it, in position order, at most ``GROUP_WINDOW`` of them. If more previous runs overlap it, only the first ``GROUP_WINDOW`` are used and one window overflow is counted (``OVF_WINDOW``). Every candidate is taken to its root through the alias table.

Joining and merging. With no candidate, the run takes the lowest free number as a new object. With none free, the run is dropped and counted (``OVF_IDS``). Otherwise the run joins the root of the first candidate. Each later candidate with another root is merged into that root, one merge per cycle: an alias entry from the other root (the child) to the joined root is written, every alias entry that pointed to the child is re-pointed to the root in the same cycle, and window entries carrying the child's number are renamed at once. Store words are renamed as they are read. With the alias table full (16 entries), the run's remaining merges are skipped and one event is counted (``OVF_ALIAS``). The run's sums are then added to the root's record, the root is marked as joined in this track, and the store word ``{root, stop, start}`` is written. A run beyond the 256th stored run of its track is grouped but not stored, and counted (``OVF_STORE``). A dropped run is not stored and does not count. A run therefore costs one object read and one write, however many objects it meets.

Window. The window holds up to ``GROUP_WINDOW`` previous runs in position order. Each cycle it retires runs that end more than one position behind the retire position given by the run builder, and loads one run from the store. A current run is compared once every previous run that could overlap it has been loaded, or the window is full. Since retirement counts from the oldest run not yet grouped, a previous run is never retired before every current run it overlaps has been compared.

Track boundary. The grouper handles a boundary when it reaches it in the run FIFO, after the work of the previous boundary has been issued:

1. Numbers closed or folded at the previous boundary become free, and the alias entries of the folded children are removed.
2. Children whose merge is two boundaries old are folded into their roots, in ascending number order. A fold adds the child's record into the root's (sums saturating, start by minimum, stop by maximum, runs saturating, peak by maximum). The other alias entries age by one boundary.
3. Every open root that no run of the finished track joined closes, in ascending number order. Its record goes to the classifier. Its number is freed at the next boundary.
4. The halves swap, the window empties, and the joined marks are cleared.

At the second boundary after a merge no store word can still carry the child's number, which is why the fold waits until then. A root always closes after its folds, since a root that gained a child in a track was joined in that track. The alias table therefore holds the merges of the last three tracks at most, and a long object keeps one number. The folds and closes use port A cycles that runs leave free, one per cycle, and a boundary waits until the previous boundary's folds and closes have all been issued.

Object accumulator
------------------

The 128-bit object record is held in four 2P 256x32 macros, one 32-bit slice each, with each add and compare inside one slice:

.. list-table::
   :header-rows: 1

   * - slice
     - bits 31:20
     - bits 19:0
   * - 0
     - ``start``, by minimum
     - ``sum0``
   * - 1
     - ``stop``, by maximum
     - ``sum1``
   * - 2
     - ``runs``, saturating at 4095
     - ``sum2``
   * - 3
     - ``peak``, by maximum
     - ``sum3``

The grouper sends each slice one operation per cycle at most: new (write the run's values, no read), add (read, add the run, write), fold read (read a child into an operand register), fold add (read the root, add the operand, write) and close (read, send to the classifier). The operation is registered at the slice (S0), port A samples the number at S1, the word is captured beside the macro pins at S2, the merged value is registered at S3 in the forward-sum register (``fwd_rec``), and port B writes it at the next edge. The merge takes the newest of the values written by the three operations before it on the same object (S3, then the two write registers after it), otherwise the captured word. This is the second register loop of the design.

Classifier
----------

For each closing record, the classifier forms the log value of each channel sum, ``L(0) = 0`` and otherwise ``L(s) = 8 * (n + 1) + f``, where n is the index of the highest set bit of s and f is the three bits below it (zero-filled). For each of the three channels other than ``REFCH``, ``d = L(sum_c) - L(sum_ref)`` and ``q = min(max((d >>> 3) + 4, 0), 7)``. The table address is the three q values with the lowest channel number in bits 2:0 and the highest in bits 8:6. The table word gives the type (bits 31:28) and the coefficient (bits 15:0). The integrated intensity I is the sum of the four channel sums, and the size is ``min((I * coefficient) >> 16, 65535)``. ``REFCH`` is taken from the active configuration when the record is classified. The record (interface document) enters the defect FIFO.

The table is one 1P 512x32 macro. The classifier reads it at most once per cycle. An APB table access takes the port in the first cycle that the classifier leaves free.

Haze output
-----------

``u_haze`` applies the record rule of the interface document to the bins of the taken sets, in step with the channels, and takes the four estimates from the channels' write registers (``W1``) when a visit ends forward. A leave of a bin always writes the state back, whether or not it gives a record.

Status and overflows
--------------------

.. list-table::
   :header-rows: 1

   * - overflow
     - outcome
   * - run FIFO
     - the run is dropped; a lost boundary joins two tracks
   * - window
     - the run meets only the first ``GROUP_WINDOW`` overlapping previous runs
   * - alias table
     - the run's remaining merges are skipped, so the objects stay apart
   * - object numbers
     - the run is dropped
   * - store half
     - the run is grouped but not stored, so the next track cannot join it
   * - defect FIFO
     - the record is dropped
   * - haze FIFO
     - the record is dropped

Each has a sticky flag and a 16-bit counter. ``SETS`` counts the sets taken since the last sweep ended and stops at the first event of any kind, so a rate failure shows in the workload figure. The counters live in the core side of ``u_cdc``.

Clocks, resets and crossings
----------------------------

clk_core runs everything from the input registers to both record streams and all ten macros. clk_apb runs ``u_apb`` and the APB side of ``u_cdc``. The two are asynchronous.

Configuration crossing. The APB side holds the configuration registers. When one is written, or after a reset of either domain ends, it loads the whole configuration into transfer registers and raises a request. The transfer registers have no reset and are loaded only outside reset, while request and acknowledge are both low, so they stay stable while the core can still see the request. The core synchronizes the request, and while it sees the request high and the APB domain out of reset, it copies the transfer registers into its shadow registers and raises the acknowledge. The APB side synchronizes the acknowledge and drops the request, and the core then drops the acknowledge. A reset on either side can only withdraw a request or an acknowledge. Each domain's reset state is synchronized into the other.

Access crossing. A status read or a table access holds its index, direction and data in the APB domain and raises a second request. The core performs it (a status copy, or a table access through the classifier's port arbitration), places the result in a holding register and raises the acknowledge. The APB side then returns the held data and completes the access. If the APB side sees the core in reset while the access waits or when it starts, the access ends with ``apb_pslverr`` and no effect, and the request is withdrawn.

Resets. ``rst_core_n`` resets the core logic through ``hds_reset_sync``. The registers that drive macro enables are reset synchronously by a separately synchronized copy of ``rst_core_n``, so a reset never changes a macro pin away from a clock edge. ``apb_presetn`` resets the APB logic likewise.

Timing exceptions. Both modes carry the same six path exceptions and one case analysis. In ``shift`` the clocks are ``scan_clk_apb`` and ``scan_clk_core`` on the same ports, and the bounds keep the functional 8.333 ns because the wires are the same. No arc is disabled, and there are no clock groups and no clocks on inner pins. The endpoint counts come from the sign-off timing of the routed layout in run ``exceptions-1``, which gave the totals of ``signoff-6``, and ``signoff-8`` gave them again on the final layout (14 exceptions, 3,620 excepted endpoints of 40,448 timed).

.. list-table::
   :header-rows: 1

   * - exception
     - endpoints, func / shift
     - reason
     - proof or check
   * - ``set_max_delay 8.333 -ignore_clock_latency``, clk_apb to clk_core
     - 92 / 92
     - The clocks are asynchronous. One clk_core period lets every bit of a held word settle before the core sees its request through two flip-flops.
     - Two-flop synchronizers (``hds_sync``) carry the request, acknowledge and reset-state levels, and each held word is stable while the other side can capture it (configuration and access crossings above). Sign-off's crossings check found 7 synchronized levels and 280 qualified crossings in the routed netlist of ``signoff-6``, in ``func`` only. The bench runs ``config``, ``table``, ``apb_reset`` and ``core_reset`` check the words that cross.
   * - ``set_max_delay 8.333 -ignore_clock_latency``, clk_core to clk_apb
     - 35 / 35
     - The acknowledges, the core's reset state and the read word (``hold`` into ``acc_rdata``) are bounded alike.
     - as above
   * - ``set_false_path -hold``, clk_apb to clk_core and clk_core to clk_apb
     - 92 and 35 / 92 and 35
     - There is no hold relation between asynchronous clocks.
     - as above
   * - ``set_max_delay 8.333 -ignore_clock_latency`` from ``rst_core_n`` and ``apb_presetn``
     - 7 / 1,549
     - The resets are asynchronous to both clocks. In ``func`` they reach both stages of each reset synchronizer, the first stage of the macro reset synchronizer and the two reset mux inputs that case analysis leaves without a path. In ``shift`` they reach every reset pin past the synchronizers.
     - In ``func``, sign-off's crossings check found the reset scheme (5 crossings, ``signoff-6``), and the four-state reset check covers one reset sequence on the RTL and the routed netlist. The reset synchronizer testbench (``make reset-sync``) pulses both pins at spread phases and asserts that each synchronized reset falls with its pin before any clock edge (``core_reset_clears_at_once``, ``apb_reset_clears_at_once``), rises only on a clock edge (``core_reset_releases_on_edge``, ``apb_reset_releases_on_edge``) and only after the pin was high at two edges (``core_reset_release_depth``, ``apb_reset_release_depth``), and that the macro reset is the pin two clk_core edges late (``macro_reset_depth``). In ``shift`` the scan shift bench asserts that both reset pins are high at every edge while ``scan_en`` is high and that neither pin nor ``scan_en`` changes otherwise (``shift_resets_high_core``, ``shift_resets_high_apb``, ``shift_resets_steady``, ``shift_enable_steady``). Sign-off lists the shift crossing as scheme ``other``, which it does not verify.
   * - ``set_false_path -hold`` from ``rst_core_n`` and ``apb_presetn``
     - 7 / 1,549
     - The reset pins have no hold relation to either clock.
     - as above
   * - ``set_case_analysis`` on ``scan_en``, 0 in ``func`` and 1 in ``shift``
     - not counted
     - It selects the mode.
     - The mode definitions under Test. Equivalence holds ``scan_en`` at 0, and the scan shift check drives it at 1.

Between registers, no exception covers a path that one clock launches and captures, in either mode (``make report-exceptions``, run ``exceptions-1``). The reset pins differ. Each pin's input delay names the clock of its own synchronizer, so the timer sees their bounds and hold cuts as paths inside one clock: 3 endpoints on clk_core and 2 on clk_apb in ``func``, and 1,377 and 172 in ``shift``. They pass the report because the table of backed exceptions (``tests/exceptions.tsv``) lists each of these clock pairs with its endpoints and the assertions above, which the report finds by label in the testbenches (run ``exceptions-2``). Every other exception inside one clock still fails the report.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size um
     - clock to output, slow / fast ns
     - use
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 5
     - 685.5 x 219.8
     - 6.56-6.70 / 2.39-2.44
     - channel profiles, run store
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 702.8 x 137.0
     - 5.25-5.39 / 1.91-1.96
     - object slices
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - 416.6 x 191.3
     - 6.38-6.52 / 2.34-2.39
     - response table

The macro area is 1.218 mm2. Each macro's read is followed only by a capture register beside its pins. The read path from a 2P 512x32 macro is 6.7 ns of the 8.333 ns period at the slow corner, leaving 1.6 ns for the capture register's setup, the setup uncertainty (0.25 ns) and the derate (5% of the path). This is the reason for the skew schedule below.

Floorplan
---------

The block is a strip of about 4:1 between the converter bank on the south edge and the readout framer on the north edge. Its outline is set at RTL freeze from a starting utilization of 52% (standard cells and macros over the core) and does not grow afterwards. The macros block Metal1 to Metal4, so pins sit only where a routing channel between macros reaches the edge.

Two macro rows run the length of the strip, with the logic band between them.

- The south row holds, west to east, the profiles of channels 0 and 1, the run store, and the profiles of channels 2 and 3, mirrored about the x axis (MX) so that their pins face north. Each channel's tracker sits over its own profile, and the run store sits under the grouper. Five macros of 685.5 um with 40 um channels need about 3,630 um, which sets the least core width.
- The north row holds, west to east, object slices 0 and 1, the response table and slices 2 and 3, unrotated (R0), so that their pins face south. The slices sit over the band and the table in the centre beside the classifier and the record pins. The row is about 400 um shorter than the south row, and the spare length widens the two channels beside the table to at least 70 um, because 66 record pins at a 0.96 um pitch on Metal4 need about 63 um.
- Each channel's sample pins sit on the south edge in the channel beside its profile. Angle, track strobe, valid and ``clk_core`` sit in the two channels beside the run store. The record pins sit in the channels beside the table. APB, the resets, ``clk_apb`` and scan sit on the west edge.
- In the band, APB and the crossing sit at the west end, the tracker tiles over the profiles, and the run builder, grouper and classifier in the centre column between run store and table.

If 52% gives a core narrower than the south row needs, the width is kept, the height is taken from the area, and the aspect ratio is reported. The residual paths from the outer channels (about 1.4 mm) and the broadcast to the slices (about 1.5 mm) each have a full register stage.

Power grid
----------

Metal1 follow-pins run along the rows. Metal5 horizontal and TopMetal1 vertical straps cover the whole block, the macros included. The macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run upright on Metal4 and are crossed by Metal5 stripes. The block's supply pins are the TopMetal1 straps, which the chip's TopMetal2 feeds along the length. TopMetal2 is not used in the block. Signals route on Metal1 to Metal5. The static drop must stay under 3% per rail, a share that the chip level leaves to the block.

Clock tree and skew schedule
----------------------------

clk_core enters on the south edge near its middle, in the channel east of the run store (x = 2,300 um), because the south macros leave room for pins only in their channels. The tree's levels above its leaf buffers run along the strip on Metal4 and Metal5 at twice the usual spacing. At the slow corner its median insertion delay must be at most 3.0 ns, to match the framer, and the skew among flip-flops that are not scheduled at most 0.6 ns.

An SRAM read takes most of the period. The macro clock pins are therefore clocked early by a planned schedule, and the loop register groups can be moved to balance the slack into and out of them. Offsets are counted from the median arrival of the unscheduled flip-flops.

.. list-table::
   :header-rows: 1

   * - group
     - planned offset
     - reason
   * - clock pins of the 2P 512x32 and 1P 512x32 macros (6)
     - -0.8 ns
     - a read of 6.4 to 6.7 ns into the capture register, and it cuts the SRAM input hold (up to 1.03 ns at the slow corner)
   * - clock pins of the 2P 256x32 macros (4)
     - -0.5 ns
     - a read of 5.3 ns, and it cuts the same hold
   * - filter state of each channel (``filt_est``, ``filt_mad``)
     - from placed timing
     - first loop, fed by the profile capture register
   * - forward sums of each slice (``fwd_rec``)
     - from placed timing
     - second loop, fed by the slice capture register

Every offset must lie within 1.2 ns of the median and within 100 ps of its plan after routing. The tree builder sees registers only. The macro pins and the loop groups are hung on the tree by a scripted step that finds them by query. The offsets cut the SRAM input hold but do not remove it at the slow corner (about 0.1 ns remains on data pins), and the SRAM hold grows 2.6 times from the fast corner to the slow one while cell delays grow about 2.3 times. Hold is therefore repaired with the slow and fast corners active together. Hold buffers must stay under 8% of the standard-cell area.

Test
----

Scan flip-flops (sg13g2_sdfrbp) are swapped in after the floorplan, and eight chains are stitched by location after the first global placement. The clk_apb flip-flops have a chain of their own, no chain ends on the first stage of a synchronizer, and ``scan_en`` gets a buffer tree. The macros stay outside the chains. The ``shift`` mode holds ``scan_en`` at 1 and has two scan clocks of 40 ns, ``scan_clk_core`` on ``clk_core`` and ``scan_clk_apb`` on ``clk_apb``, asynchronous to each other, so the crossings stay untimed in shift as in ``func``. The scan data ports have a budget of a quarter of the scan period.

RTL freeze and outline
----------------------

The RTL is frozen from the commit that adds this section. The outline was set then from the synthesized netlist (709,701 um2 of standard cells and 1,218,037 um2 of macros) at 52% starting utilization, measured by the floorplan script:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 3,851.04 x 963.90 um (3,712,017 um2)
   * - die
     - 3,870.24 x 979.02 um (3,789,042 um2)
   * - aspect
     - 4.00
   * - starting utilization
     - 51.9%

At this size the 4:1 strip is wider than the south row needs, so the rows are centred with 40 um channels and the ends are left to the logic. The outline is fixed in the flow settings and does not grow. A later change of the RTL needs a reason from a report, a review or a failing test, and the floorplan stops if a netlist fills more than 54% of the outline.

Release 1.1: minimum residual
-----------------------------

In a bin that sees no haze noise the MAD decays to 0, and every positive residual then flags. A clean and quiet surface then gives a stream of one-sample defect records that fills the defect FIFO and sets ``LOSS``. Release 1.1 adds a programmable minimum residual per channel: a sample of channel n flags only when its residual exceeds both the multiple of the deviation, as in 1.0, and ``MINRESn``.

Each ``MINRESn`` field takes the path that ``Kn`` takes. It is held in the APB register, sent in the configuration word (the transfer register in the APB domain and the held word in the core), loaded into the active configuration at the strobe set with the rest of the word, and registered in the channel for E2 beside K. One strobe set therefore switches K and MINRES together, and a set is never judged by a new MINRES and an old K. A MINRES write starts a configuration transfer like any other configuration write. The registers sit at 0x030 .. 0x03C with a decode of their own, so the decode of 0x000 .. 0x01C and ``INFO`` are as in 1.0 and 0x024 .. 0x02C stay unmapped.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - bits
   * - ``MINRES0`` .. ``MINRES3`` in ``u_apb``
     - clk_apb
     - 64
   * - transfer word ``u_cdc.cfg_xfer``
     - clk_apb
     - 64
   * - held word ``u_cdc.cfg_core``
     - clk_core
     - 64
   * - active word ``u_runb.active_x``
     - clk_core
     - 64
   * - ``minres2`` in each channel
     - clk_core
     - 64
   * - ``above`` in each channel
     - clk_core
     - 4

The change was made as an engineering change order on the routed database of release 1.0, which stayed as released and was rebuilt by the same flow. The RTL, model and bench changes were patches in ``eco/eco1`` that make applied to a copy in the build folder. For release 1.2 the patches are folded into the RTL, model and bench, and the ECO's stages and level left the trunk with them. Commit b43dc46 is the last that rebuilds release 1.1 (``make signoff``).

Release 1.0 has no spare cells, so the change was an all-layer functional ECO, made in stages by make, each saving its database:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - ``eco1-synth``
     - the patched copy synthesized with the released synthesis script, as the reference for equivalence
   * - ``eco1-changes``
     - both synthesized netlists compared register by register: cones that differ in structure are compared by value, exhaustively up to 20 leaves and over random words above that, and every register whose cone changed and every new register is listed with the edits that copy its fresh cone
   * - ``eco1-netlist``
     - the routed 1.0 database opened, the fresh cones copied in (new cells named ``eco1_*``), the new registers added as scan flip-flops, and the old cones' cells that drive nothing removed
   * - ``eco1-equivalence``
     - the edited netlist proved equal to the fresh synthesis, register by register with ``scan_en`` at 0, before any placement; an undecided point fails it
   * - ``eco1-place``
     - fill removed, every start cell locked, the new cells legalized next to their logic
   * - ``eco1-clock``
     - each new flip-flop hung on a leaf buffer of its clock near it within the fanout limit of 8, or on a new leaf buffer from a nearby branch, so that it lands near the median arrival
   * - ``eco1-scan``
     - the new flip-flops stitched by location into the nearest chain of their clock, with scan enable and reset from the nearest tree nets that have room
   * - ``eco1-repair``
     - both modes loaded, design rules, setup and hold repaired with every start cell fixed in place
   * - ``eco1-route``
     - incremental global route of the nets whose pins changed, fill put back, detailed route and antenna check
   * - ``eco1-finish``
     - parasitics and timing of every scene, DEF, netlist, GDS and the hand-off views

The synthesized patched copy has 39,018 cells, 1,083 more than release 1.0 (run signoff-9). Only 21 registers change their cone (``u_apb.cfg_changed``, ``u_apb.prdata[15:0]`` and ``u_runb.flag4[3:0]``), and 324 are new. The plan's estimate of about 900 added cells left out two kinds: synthesis gives each of the 256 new bits with a load enable a multiplexer of two cells, and each new flip-flop without a reset takes a tie cell on its reset pin (128), as every flip-flop of release 1.0 has a reset pin. With the leaf buffers and the repair's buffers the ECO added 1,654 cells and removed 63 (run signoff-9). Its goals are therefore at most 2,000 cells added, about 4% of the routed cells of release 1.0, and no start cell moved. The level ``hds_top_eco1`` holds the layout of release 1.0 as its frozen start: its pins, their order, the outline and the placement of every start cell are kept, and only the 63 cells of the old cones may go.

At b43dc46, ``make signoff`` builds release 1.0, then the ECO on its database, and runs sign-off on both levels. The clock tree, the schedule, the hold buffers, the reset check and the scan chains were measured again on the ECO's layout by the same scripts as for release 1.0.

Release 1.2: area and power recovery
------------------------------------

Release 1.2 is a full-layer revision of release 1.1. It keeps the function, the register map, the pins and their order, the outline, the macro places, the modes, the clocks and the limits of release 1.1, takes back area and power that release 1.0 left, and holds spare cells so that a later functional change can be made in the metal layers alone. The census of release 1.1 (run record *Census of release 1.1*) counted its cells, area and workload power by class and the duty of every register group's load enable, and each change below is made at the cause that it found. The RTL changes of this release are the clock gates. The figures of release 1.2 come from run ``signoff-11``.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 cells
     - release 1.2 cells
   * - flip-flops
     - 9,301
     - @FLOPS@
   * - logic
     - 27,547
     - @LOGIC@
   * - clock buffers and gates
     - 1,627
     - @CLOCK@
   * - tie cells
     - 2,537
     - @TIES@
   * - buffers and inverters on constant nets
     - 1,496
     - @CONSTBUF@
   * - hold buffers
     - 2,140
     - @HOLD@
   * - repair buffers
     - 4,261
     - @REPAIR@
   * - standard cells in all, spare cells apart
     - 51,239
     - @CELLS@

Constants
~~~~~~~~~

Every scan flip-flop of the kit has a reset pin, so a register without a reset has its pin held high. In release 1.1 synthesis and repair left these pins, the macros' tied BIST and delay pins and the few other constant pins on 2,537 tie cells and 1,496 buffers and inverters. A stage after the scan stitch (``flow/ties.tcl``) rebuilds every constant net. It removes each buffer and inverter on a constant net, so that every constant pin takes its tie cell directly, and gives each group of at most eight pins within 50 um of each other a tie cell of its own at their centre. Pins of several macros along one pin edge share tie cells. The stage names the cells ``tie_N`` and their nets ``const_N`` and marks both so that later repair leaves them alone, and the reset-tree stage then has no special case for tied pins. In ``signoff-11`` it replaced @TIES_BEFORE@ tie cells and @REPEATERS@ buffers and inverters by @TIES_AFTER@ tie cells for @TIED_FLOPS@ flip-flop reset pins, @TIED_MACRO@ macro pins and @TIED_OTHER@ other pins, with at most @TIE_FANOUT@ pins a tie cell and a worst distance of @TIE_REACH@ um. ``make check-constants`` holds the finished netlist to these rules, spare inputs included, and finds no buffer or inverter on a constant net outside the spare clusters.

Clock gating
~~~~~~~~~~~~

A register group whose load enable is active in under a tenth of the workload's cycles, and that is not in the skew schedule, is clocked through ``hds_clock_gate`` with that enable and loses its load multiplexers. The gated groups, their flip-flops and the duty of their enables are listed in Clock-gated register groups (:doc:`clock_gating`), which is generated from the census of both releases, together with every low-duty register that keeps its multiplexer and the reason. Registers of one or two flip-flops keep their multiplexers, because a gate cell (30.8 um2) is larger than two multiplexers (18.1 um2 each). The filter state and the forward sums are scheduled and stay ungated.

A gate that clocks registers with a reset also opens while its reset is asserted, so that a reset that is low from time 0 reaches the registers in simulation. No register gains or loses a reset, and the registers that drive a macro's address, data and mask have none. The placer puts each gate beside its registers, to which its output net pulls it, and the timer checks its enable at the gate's own clock pin with the propagated clock. The configuration crossing's held word (``u_cdc.cfg_core``) now loads through a gate that the synchronized request opens, so it stays qualified by that request, and the access crossing's result registers load through a gate opened at the start and end of an access.

In ``signoff-11`` @GATED_FLOPS@ flip-flops load through @GATED_GATES@ gates added in this release, beside the 31 gates of the FIFO entries, and the clock network and flip-flops take @POWER_SEQ_CLOCK@ mW of the workload power against 43.4 mW in release 1.1.

Sizing
~~~~~~

After setup repair at the clock-tree stage, cells on paths with slack to spare are sized down, down to a setup slack of 0.6 ns on the placement's wire estimates. Routing and extraction took up to 0.2 ns from that, which leaves the 0.4 ns that this release keeps at the slow corner in ``func``, a goal of the sign-off configuration. In ``signoff-11`` the step took the standard-cell area from @SIZING_BEFORE@ to @SIZING_AFTER@ um2, and the routed block has a worst ``func`` setup slack of @SETUP@ ns at the slow corner. Hold is repaired after sizing with the slow and fast corners active, as before.

Spare cells
~~~~~~~~~~~

A stage after placement (``flow/spare_cells.tcl``) places 40 clusters in two rows along the logic band, at y = @ROW_LOW@ um and y = @ROW_HIGH@ um, with a pitch of @PITCH@ um and the rows staggered by half a pitch. Every flip-flop lies within 200 um of a cluster (worst @FLOP_REACH@ um). A cluster holds two scan flip-flops (sg13g2_sdfrbpq_1), two each of nand2, nor2 and inv, and one each of mux2, a21oi, o21ai, xor2 and buf_4, with four tie cells. One tie-high drives the eight inputs of the NAND and NOR gates, and three tie-lows drive the other 24 inputs, so the flip-flops are held in reset and the outputs are open. A cluster takes @CLUSTER_AREA@ um2 and the 40 take @SPARE_AREA@ um2, @SPARE_SHARE@% of the standard-cell area. The 2% of the plan followed from a smaller area of standard cells, and 40 clusters of this content cover the band at 200 um. The spare cells are named ``spareN_*``, are on no clock net and no scan chain, and are counted apart from the block's cells. Their place and contents are listed in Spare cells of hds_top (:doc:`spares`), which ``make spare-table`` generates from the finished layout, and ``make check-spares`` checks them there.

Scan chains
~~~~~~~~~~~

The clk_core flip-flops are stitched into seven chains that differ by at most one flip-flop (@CHAIN_CORE@), and the clk_apb flip-flops form chain 7 on their own (@CHAIN_APB@ flip-flops).

Flow
~~~~

The global-route stage stops on overflow by counting the markers that the router writes into its congestion report, and ``make global-route-selftest`` shows it stopping on a layout whose routing layers are blocked.
