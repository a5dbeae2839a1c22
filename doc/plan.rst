Tikopia-HDS specification
=========================

Tikopia-HDS separates haze from defects in the four collection channels of a wafer-surface scanner. It takes one set of four 16-bit samples per cycle of the 150 MHz sample clock (release 1.4; 120 MHz up to release 1.3), with the spindle angle and a track strobe. For each channel it keeps a background profile of 512 angular bins, flags samples that stand out from the background, builds runs of flagged samples, groups runs of neighbouring tracks into objects, and classifies each object when it closes. It sends a 64-bit defect record for each object and a 64-bit haze record for each bin of each track. The host configures it over APB on its own clock.

The block is one flat level, ``hds_top``, in IHP SG13G2. It has ten SRAM macros and an estimate of about 31,000 placed cells, which stays the target. Release 1.2 as built at GROUP_WINDOW 2 (run ``signoff-11``) has 34,449 cells after synthesis, 43,603 after placement and 42,923 after finish, spare cells, fill and taps apart, and CI gives the same counts through placement. Release 1.0 had 37,935, 45,778 and 49,648 (run ``signoff-8``). The ports, registers and record formats are in the interface document. This document gives the function exactly, the pipeline, the clocks and resets, and the physical plan.

The measured counts are above the estimate for several reasons. The synthesized netlist holds 9,301 flip-flops, of which the entries of the run FIFO and the two output FIFOs make 2,864 and the grouper's object and alias tables 1,152. Every register is kept by name and polarity so that equivalence can pair it with the RTL, and none is merged. The placed layout adds 1,582 tie cells for the macros' tied BIST and delay pins and the reset pins of the flip-flops without a reset, and about 6,100 buffers and inverters from port buffering, repair and the scan enable tree. The scan flip-flops replace the plain ones one for one and add area, not cells. Finish adds the clock tree with its delay cells and gates, the reset trees and 523 hold buffers. The window changes the count by about 300 cells a step, so no value in the accepted range comes near the estimate (run record *Choice of GROUP_WINDOW*).

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_ch0`` .. ``u_ch3``
     - ``hds_channel``
     - input register, background tracker and the residual and flag operands of one channel, with its profile macro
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
   * - ``u_bist``
     - ``hds_bist``
     - memory self-test sequencer (Release 1.5), with a collar ``hds_bist_collar`` beside each macro
   * - ``u_apb``
     - ``hds_apb_regs``
     - APB slave and configuration registers (clk_apb)
   * - ``u_cdc``
     - ``hds_cdc``
     - configuration transfer, status and table access between the domains, status counters

The macros, clock gates and synchronizers are reached through wrappers: ``hds_sram_2p_512x32``, ``hds_sram_2p_256x32``, ``hds_sram_1p_512x32``, ``hds_clock_gate`` (sg13g2_slgcp_1 with its test enable on ``scan_en``), ``hds_sync`` (two flip-flops) and ``hds_reset_sync`` (asynchronous assertion, two-flop release, bypassed under ``scan_en``). The package ``hds_pkg`` holds the sizes, among them ``GROUP_WINDOW`` (planned 4, accepted 2 to 8, set to 2 as the value nearest the planned cell count). Each entry of the run FIFO and of the two output FIFOs is written through its own clock gate, so its bits need no hold mux.

Pipeline
--------

Each stage is named by the clock edge at which its registers load, counted from the input register of the set (E0). The stages are those of release 1.4 (Release 1.4, Channel pipeline).

.. list-table::
   :header-rows: 1

   * - stage
     - channel
     - run builder and sequencer
   * - E0
     - input register (sample), profile read address and enable
     - valid, strobe and angle registered
   * - E1
     - profile port A samples the bin
     - take, bin, shift, learning, sweep and position decided and registered (broadcast ``ctl``)
   * - E2
     - read data captured beside the macro pins (``cap``), sample plus dither, the dither generator steps
     -
   * - E3
     - profile stage: the captured word or the forwarded word that replaces it
     -
   * - E4
     - filter state (``filt_est``, ``filt_mad``), residual ``x - e`` and MAD with the set's K and MINRES
     -
   * - E5
     -
     - flags (product and compares on the transport stage), positive residuals, position and ``MASK`` registered
   * - E6
     -
     - run registers loaded, an ended run or a boundary written into the run FIFO

The latency from the input register to the residual flag at the run builder is 5 cycles, the limit of the specification.

Sequencer
---------

The sequencer in ``u_runb`` decides at E1 for each presented set whether it is taken. Its states are sweep, idle and processing, as the interface document describes. A clear sweep lasts 516 cycles: 4 cycles in which write-backs already in flight finish, then one write of zero to every profile word, bin 0 first. The filter state of every channel is discarded at the start of a sweep, the dither generators are reloaded, and the status counters are cleared. After the sweep the sequencer idles until a strobe set. The cycles of a sweep, counted at the ports, are given in the interface document (Sample sets and tracks).

At a strobe set the configuration that ``u_cdc`` has delivered since the previous strobe set becomes active. The active configuration travels with the set: the shift, K and MINRES values are broadcast at E1 with the set and move with it to E4, and ``MASK`` is applied at E5 to the sets taken under it. A track boundary is queued in the run FIFO at every strobe set at which processing was on before the set or is on from the set, so a strobe set that starts processing queues one too. The learning track is the first track processed after a sweep. In it no flag is raised and the filters use a shift of 2.

The sequencer also keeps the position of each taken set, by the rule in the interface document, and passes it with the set to E5.

Background tracker
------------------

Each channel keeps, for each of 512 bins, a 16-bit haze estimate and a 16-bit mean absolute deviation (MAD). The profile word of a bin is ``{estimate, mad}`` with the estimate in bits 31:16. A visit is a sequence of taken sets in one bin with no taken set of another bin between them. Idle cycles and pauses in processing do not end a visit. The state of a visit is held in the filter registers, loaded from the profile at the first set of the visit and written back through port B when the visit ends.

For a taken set with sample x, let e and m be the estimate and MAD before the set, s the shift (``SHIFT``, or 2 in the learning track) and r the dither value of the set. Then:

- residual ``res = x - e``, a signed 17-bit value;
- positive residual ``pres = max(res, 0)`` and deviation ``d = |res|``, both 16 bits;
- new estimate ``e' = e + ((x + r - e) >>> s)``, with an arithmetic (flooring) shift;
- new MAD ``m' = m + ((d_prev + r - m) >>> s)`` while a visit of the bin continues, where ``d_prev`` is the deviation of the taken set before it; at the first set of a visit ``m' = m``;
- flag, outside the learning track, when ``res > 0``, ``16 * res > K * m`` and ``res > MINRES``, with K the channel's 8-bit threshold multiple (4 fraction bits) and MINRES its 16-bit minimum residual.

The residual and the flag use e and m as they stand before the set's update. Neither update leaves the 0 to 65535 range, so no clamp is needed. The MAD takes one step for each set of a visit after the first, from the deviation of the set before it, and the deviation of the last set of a visit is not used. This keeps the MAD update two adders long.

The dither value lets a 16-bit state settle on the mean of its input. Without it, an estimate 40 below a steady level with a shift of 6 never moves, because each step floors to zero. Each channel has a 16-bit Galois LFSR, shifting right with taps 0xB400 (the taps are applied when the bit shifted out is 1). It is loaded with 0x1D2B, 0x3A5C, 0x4E71 and 0x6B93 for channels 0 to 3 at a core reset and at every sweep start, and steps once at every taken set. The dither value r of a set is the LFSR value before its step, masked to its low s bits. The same r is added to the sample ahead of the estimate update and to the deviation in the MAD update.

The profile is read through port A at E1 for every presented set and captured at E2 beside the macro pins. The filter's state input is the filter registers if the set continues a visit, otherwise the newest write-back in flight to the same bin, otherwise the captured word (Release 1.4, Forwarding of write-backs in flight). The estimate update closes in one cycle from E4 to E4, the first of the two register loops of the design.

Residual detector
-----------------

At E4 each channel registers the residual and the MAD of the state used for the set, with the set's K and MINRES. The product ``K * m`` and both compares are formed from these registers on the transport stage and load the run builder's flag registers at E5, each channel's flag ANDed with its ``res > MINRES`` compare (Release 1.4, Channel flag). The run builder combines the four flags with ``MASK``: a set is flagged when a channel enabled in ``MASK`` flags. With every ``MINRESn`` at 0 the minimum residual changes nothing, because a flag already implies ``res > 0``.

Run builder
-----------

A run is a sequence of flagged taken sets in one track. It ends at the first taken set that is not flagged, at a strobe set, or after 1,024 sets. A cycle without a taken set does not end a run. A run carries:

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

The sums and the peak take all four channels, whatever ``MASK`` holds. A run cut by a strobe set or by the length limit while the next taken set is flagged is continued by the run that starts at that set (``cont``). At a strobe set the next set is the strobe set itself. A continuation joins the object of the run before it, so a defect on the track seam, or one longer than 1,024 sets, stays one object and counts one run for every 1,024 sets. A sweep clears any pending cut.

Ended runs and track boundaries enter the run FIFO (16 entries) at E6. A boundary rides on the run that the strobe set ended, or takes an entry of its own. A run that finds 15 or more entries in use is dropped and counted (``OVF_RUNFIFO``), so a boundary always finds an entry while runs alone fill the FIFO. A boundary whose run is dropped takes an entry of its own, and a boundary that finds the FIFO full is lost and counted, so two tracks are then grouped as one. Runs end at most every second cycle except at cuts.

The run builder also gives the grouper the position against which it may retire previous-track runs: the start of the run at the head of the FIFO, else the start of the open run, else the position of the last taken set. It gives none while a track boundary is at the head of the FIFO.

Grouper
-------

Objects have numbers 0 to 255. Each number is free, an open object (a root), a child (an object merged into a root and not yet folded), or closed at the last boundary. The run store is one 2P 512x32 macro in two halves of 256 runs. The runs of the current track are written in order into one half, while the runs of the previous track are read in order from the other. A store word is ``{object[7:0], stop[11:0], start[11:0]}``.

Comparison. Two runs overlap when their position ranges overlap or touch, so a previous run p and the current run c overlap when ``p.start <= c.stop + 1`` and ``p.stop + 1 >= c.start``. For each current run, in queue order, the grouper forms a list of candidate objects: first, for a continuation, the object of the run grouped just before it; then the objects of the previous-track runs that overlap it, in position order, at most ``GROUP_WINDOW`` of them. If more previous runs overlap it, only the first ``GROUP_WINDOW`` are used and one window overflow is counted (``OVF_WINDOW``). Every candidate is taken to its root through the alias table.

Joining and merging. With no candidate, the run opens a new object and takes a number by the rule below. Otherwise the run joins the root of the first candidate. Each later candidate with another root is merged into that root, one merge per cycle: an alias entry from the other root (the child) to the joined root is written, every alias entry that pointed to the child is re-pointed to the root in the same cycle, and window entries carrying the child's number are renamed at once. Store words are renamed as they are read. The run's sums are then added to the root's record, the root is marked as joined in this track, and the store word ``{root, stop, start}`` is written. A run beyond the 256th stored run of its track is grouped but not stored, and counted (``OVF_STORE``). A dropped run is not stored and does not count. A run therefore costs one object read and one write, however many objects it meets.

Object numbers. A number is in use from the run that opens its object until the object's close is issued, or, for a child, until its fold is issued. A new object takes, in this order: the lowest number that was free at the last track boundary and has not been taken since; when none is left, the lowest number folded at that boundary; then the lowest number closed at that boundary. This is the order in which the folds and closes of the boundary are issued, so the numbers that a track hands out do not depend on how far the folds and closes have got. A number folded or closed at the boundary is handed out only once its fold or close has been issued, and a run that needs it waits in the group stage until then. A run is dropped and counted (``OVF_IDS``) only when no number is free and none is left to be folded or closed at this boundary. While no more than 256 numbers are in use, which counts an object merged into another until its fold, no run is dropped for want of a number.

Alias table. The table has 16 entries. An entry is written by a merge and names the child and its root. It is read to take a candidate or a store word to its root, and its root is re-pointed when that root becomes a child itself. It lives three boundaries: the child is folded at the second boundary after the merge, and the entry is removed at the third. A merge that finds the table full is not made. The two objects stay apart and close as two records, the event is counted once for the run (``OVF_ALIAS``) and sets ``LOSS``, and the run joins the first candidate's root.

Window. The window holds up to ``GROUP_WINDOW`` previous runs in position order. Each cycle it retires runs that end more than one position behind the retire position given by the run builder, and loads one run from the store. A current run is compared once every previous run that could overlap it has been loaded, or the window is full. Since retirement counts from the oldest run not yet grouped, a previous run is never retired before every current run it overlaps has been compared. The store is read up to four runs ahead of a full window into a queue of four words behind its capture register (``store_word``), and the window loads from the head of that queue. A run is compared with the window as it stands after the cycle's retirement and load, and with the stored run after the one loaded, so it is compared in the cycle in which its last overlapping previous run loads. A window overflow is counted when the window is full and the next stored run overlaps the run as well.

Rate. The run slots let the grouper take a run every 1.5 cycles at most, because a run is popped from the run FIFO only into an empty slot, and a run with m merges takes m + 2 cycles. Runs end at most every second cycle except at cuts, which leaves 25% margin, and the 16-entry run FIFO absorbs the cuts and the cycles of a merge. Runs that meet exactly ``GROUP_WINDOW`` previous runs at their densest spacing (runs of 2W - 3 sets every 2W - 2 positions, which end every 2W - 2 cycles) took 1.50, 2.50, 3.49 and 8.00 cycles each with the run FIFO kept full at ``GROUP_WINDOW`` 2, 3, 4 and 8, against 4, 5, 6 and 10 before the read-ahead (run record *Release 1.7*).

Track boundary. The grouper handles a boundary when it reaches it in the run FIFO, after every fold and close of the previous boundary has been issued:

1. The alias entries of the children folded at the previous boundary are removed, and the numbers that were folded or closed there and not taken since join the free numbers.
2. Children whose merge is two boundaries old are folded into their roots, in ascending number order. A fold reads the child's record and adds it into the root's (sums saturating, start by minimum, stop by maximum, runs saturating, peak by maximum). The other alias entries age by one boundary.
3. Every open root that no run of the finished track joined closes, in ascending number order. Its record goes to the classifier.
4. The halves swap, the window empties, and the joined marks are cleared.

At the second boundary after a merge no store word can still carry the child's number, which is why the fold waits until then. A root always closes after its folds, since a root that gained a child in a track was joined in that track. A long object keeps one number. The folds and closes take the cycles in which no run is issued to the object slices, one operation a cycle, and a fold takes two (fold read, fold add). A boundary is handled at the eighth clock edge after its strobe set when nothing is ahead of it in the run FIFO and the folds and closes of the boundary before have all been issued. With nothing to fold or close it takes three cycles, so tracks of one or two sets lose boundaries (``OVF_RUNFIFO``), and tracks of three sets or more do not. With F folds and C closes it takes 2F + C + 3 cycles, one more for each run issued meanwhile. The record of a close is presented at the port 12 cycles after the close is issued when the defect FIFO has room.

The worst boundary holds 16 folds and 240 closes, since the folded children and the closing roots share the 256 numbers. Its folds and closes are issued within 275 cycles of its handling when no run is issued meanwhile, and the last record is presented 294 clock edges after the strobe set. Runs of the next track ending every second cycle take at most every second cycle, which doubles that to about 570 edges. These figures assume a run FIFO with nothing ahead of the boundary, the previous boundary's work issued, and a defect FIFO with room, and they are derived from the design's cycle counts, not measured on the worst case.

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

The grouper sends each slice one operation per cycle at most: new (write the run's values, no read), add (read, add the run, write), fold read (read a child into an operand register), fold add (read the root, add the operand, write) and close (read, send to the classifier). The operation is registered at the slice (S0), port A samples the number at S1, the word is captured beside the macro pins at S2, the merged value is registered at S3 in the forward-sum register (``fwd_rec``), and port B writes it at the next edge. The merge takes the newest of the values written by the three operations before it on the same object (S3, then the two write registers after it), otherwise the captured word. This is the second register loop of the design. A new object may take a number in the cycle after its close or fold read was issued. The new operation writes without reading, so the record that leaves and the one that starts do not mix.

Classifier
----------

For each closing record the classifier forms the log value of each channel sum, ``L(0) = 0`` and otherwise ``L(s) = 8 * (n + 1) + f``, where n is the index of the leading one of s and f is the three bits below it (zero-filled). The sums are 20 bits, saturating. For each channel c other than ``REFCH``, ``q = min(max(((L(sum_c) - L(sum_ref)) >>> 3) + 4, 0), 7)``. The table address holds the three q in ascending channel order from bits 2:0. The table word gives the type (bits 31:28), ``DISCARD`` (bit 27) and the coefficient (bits 15:0). The integrated intensity I is the sum of the four channel sums of positive residuals, and the size is ``min((I * coefficient) >> 16, 65535)``. ``REFCH`` is taken from the active configuration when the object is classified. The record (interface document) enters the defect FIFO unless the word discards it.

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
     - the merge is not made, so the objects stay apart
   * - object numbers
     - the run is dropped
   * - store half
     - the run is grouped but not stored, so the next track cannot join it
   * - defect FIFO
     - the record is dropped
   * - haze FIFO
     - the record is dropped

Each has a sticky flag and a 16-bit counter, and the first event of any kind sets ``LOSS``. ``SETS`` counts the sets taken since the last sweep ended and stops at the first event, so a rate failure shows in the workload figure. The counters live in the core side of ``u_cdc``.

Clocks, resets and crossings
----------------------------

clk_core runs everything from the input registers to both record streams and all ten macros. clk_apb runs ``u_apb`` and the APB side of ``u_cdc``. The two are asynchronous.

Configuration crossing. The APB side holds the configuration registers. When one is written, or after a reset of either domain ends, it loads the whole configuration into transfer registers and raises a request. The transfer registers have no reset and are loaded only outside reset, while request and acknowledge are both low, so they stay stable while the core can still see the request. The core synchronizes the request, and while it sees the request high and the APB domain out of reset, it copies the transfer registers into its shadow registers and raises the acknowledge. The APB side synchronizes the acknowledge and drops the request, and the core then drops the acknowledge. A reset on either side can only withdraw a request or an acknowledge. Each domain's reset state is synchronized into the other.

Access crossing. A status read or a table access holds its index, direction and data in the APB domain and raises a second request. The core performs it (a status copy, or a table access through the classifier's port arbitration), places the result in a holding register and raises the acknowledge. The APB side then returns the held data and completes the access. If the APB side sees the core in reset while the access waits or when it starts, the access ends with ``apb_pslverr`` and no effect, and the request is withdrawn.

Resets. ``rst_core_n`` resets the core logic through ``hds_reset_sync``. The registers that drive macro enables are reset synchronously by a separately synchronized copy of ``rst_core_n``, so a reset never changes a macro pin away from a clock edge. ``apb_presetn`` resets the APB logic likewise.

Timing exceptions. Both modes carry the same six path exceptions and one case analysis. In ``shift`` the clocks are ``scan_clk_apb`` and ``scan_clk_core`` on the same ports, and the crossing bounds keep the functional 6.667 ns because the wires are the same, while the reset pins' bound follows the scan clock (Release 1.4, Timing exceptions of release 1.4). Up to release 1.3 every bound was 8.333 ns. No arc is disabled, and there are no clock groups and no clocks on inner pins. The endpoint counts come from ``make report-exceptions`` on the routed layout of run ``signoff-13`` (14 exceptions, 4,892 excepted endpoints of 45,526 timed by sign-off). Release 1.0 had 3,620 of 40,448 (``signoff-8``). The configuration crossing grew by the 64 bits of ``MINRES0`` .. ``MINRES3`` in release 1.1, and in ``shift`` the reset pins of release 1.2 also reach the enables of the clock gates whose registers have a reset.

.. list-table::
   :header-rows: 1

   * - exception
     - endpoints, func / shift
     - reason
     - proof or check
   * - ``set_max_delay 6.667 -ignore_clock_latency``, clk_apb to clk_core
     - 156 / 156
     - The clocks are asynchronous. One clk_core period lets every bit of a held word settle before the core sees its request through two flip-flops.
     - Two-flop synchronizers (``hds_sync``) carry the request, acknowledge and reset-state levels, and each held word is stable while the other side can capture it (configuration and access crossings above). Sign-off's crossings check found 7 synchronized levels and 280 qualified crossings in the routed netlist of ``signoff-6``, in ``func`` only. The bench runs ``config``, ``table``, ``apb_reset`` and ``core_reset`` check the words that cross.
   * - ``set_max_delay 6.667 -ignore_clock_latency``, clk_core to clk_apb
     - 35 / 35
     - The acknowledges, the core's reset state and the read word (``hold`` into ``acc_rdata``) are bounded alike.
     - as above
   * - ``set_false_path -hold``, clk_apb to clk_core and clk_core to clk_apb
     - 156 and 35 / 156 and 35
     - There is no hold relation between asynchronous clocks.
     - as above
   * - ``set_max_delay`` from ``rst_core_n`` and ``apb_presetn`` with ``-ignore_clock_latency``, 6.667 ns in ``func`` and 10 ns (a quarter of the scan period) in ``shift``
     - 7 / 2,057
     - The resets are asynchronous to both clocks. In ``func`` they reach both stages of each reset synchronizer, the first stage of the macro reset synchronizer and the two reset mux inputs that case analysis leaves without a path. In ``shift`` they reach every reset pin past the synchronizers, and the enables of the gates whose registers have a reset.
     - In ``func``, sign-off's crossings check found the reset scheme (5 crossings, ``signoff-6``), and the four-state reset check covers one reset sequence on the RTL and the routed netlist. The reset synchronizer testbench (``make reset-sync``) pulses both pins at spread phases and asserts that each synchronized reset falls with its pin before any clock edge (``core_reset_clears_at_once``, ``apb_reset_clears_at_once``), rises only on a clock edge (``core_reset_releases_on_edge``, ``apb_reset_releases_on_edge``) and only after the pin was high at two edges (``core_reset_release_depth``, ``apb_reset_release_depth``), and that the macro reset is the pin two clk_core edges late (``macro_reset_depth``). In ``shift`` the scan shift bench asserts that both reset pins are high at every edge while ``scan_en`` is high and that neither pin nor ``scan_en`` changes otherwise (``shift_resets_high_core``, ``shift_resets_high_apb``, ``shift_resets_steady``, ``shift_enable_steady``). Sign-off lists the shift crossing as scheme ``other``, which it does not verify.
   * - ``set_false_path -hold`` from ``rst_core_n`` and ``apb_presetn``
     - 5 / 2,057
     - The reset pins have no hold relation to either clock.
     - as above
   * - ``set_case_analysis`` on ``scan_en``, 0 in ``func`` and 1 in ``shift``
     - not counted
     - It selects the mode.
     - The mode definitions under Test. Equivalence holds ``scan_en`` at 0, and the scan shift check drives it at 1.

Between registers, no exception covers a path that one clock launches and captures, in either mode (``make report-exceptions``, run ``exceptions-1``). The reset pins differ. Each pin's input delay names the clock of its own synchronizer, so the timer sees their bounds and hold cuts as paths inside one clock: 3 endpoints on clk_core and 2 on clk_apb in ``func``, and 1,807 and 250 in ``shift`` (``signoff-13``), among them the enables of the clock gates. They pass the report because the table of backed exceptions (``tests/exceptions.tsv``) lists each of these clock pairs with its endpoints and the assertions above, which the report finds by label in the testbenches (run ``exceptions-2``). Every other exception inside one clock still fails the report.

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

The macro area is 1.218 mm2. Each macro's read is followed only by a capture register beside its pins. The read path from a 2P 512x32 macro is 6.7 ns at the slow corner, which left 1.6 ns of the 8.333 ns period of releases 1.0 to 1.3 for the capture register's setup, the setup uncertainty (0.25 ns) and the derate (5% of the path), and is longer than the 6.667 ns period of release 1.4. This is the reason for the skew schedule below.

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

An SRAM read takes most of the period. The macro clock pins are therefore clocked early by a planned schedule, and the loop register groups can be moved to balance the slack into and out of them. Offsets are counted from the median arrival of the unscheduled flip-flops. The table below is the schedule of releases 1.0 to 1.3, and release 1.4 adds late capture groups to it (Release 1.4, Skew schedule of release 1.4).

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

Scan flip-flops (sg13g2_sdfrbp) are swapped in after the floorplan, and eight chains are stitched by location after the first global placement. The clk_core flip-flops are dealt west to east into seven slices of equal count, and each chain runs out and back over its slice in columns 20 um wide, so that both its ends lie at the slice's west side. Where a macro in the band has flip-flops of the slice below and above it in a column, the column's two halves meet at the macro's lower edge, so that no link has to go round the macro. The clk_apb flip-flops have a chain of their own, no chain ends on the first stage of a synchronizer, and ``scan_en`` gets a buffer tree. The macros stay outside the chains. The ``shift`` mode holds ``scan_en`` at 1 and has two scan clocks of 40 ns, ``scan_clk_core`` on ``clk_core`` and ``scan_clk_apb`` on ``clk_apb``, asynchronous to each other, so the crossings stay untimed in shift as in ``func``. The scan data ports have a budget of a quarter of the scan period.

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

Release 1.2 is a full-layer revision of release 1.1. It keeps the function, the register map, the pins and their order, the outline, the macro places, the modes, the clocks and the limits of release 1.1, takes back area and power that release 1.0 left, and holds spare cells so that a later functional change can be made in the metal layers alone. The census of release 1.1 (run record *Census of release 1.1*) counted its cells, area and workload power by class and the duty of every register group's load enable, and each change below is made at the cause that it found. The RTL changes of this release are the clock gates and a register of the object number without reset. The figures of release 1.2 come from run ``signoff-11``.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 cells
     - release 1.2 cells
   * - flip-flops
     - 9,301
     - 9,301
   * - logic
     - 27,547
     - 22,843
   * - clock buffers and gates
     - 1,627
     - 2,167
   * - tie cells
     - 2,537
     - 1,582
   * - buffers and inverters on constant nets
     - 1,496
     - 0
   * - hold buffers
     - 2,140
     - 523
   * - repair buffers
     - 4,261
     - 4,150
   * - standard cells in all, spare cells apart
     - 51,239
     - 42,923

Constants
~~~~~~~~~

Every scan flip-flop of the kit has a reset pin, so a register without a reset has its pin held high. In release 1.1 synthesis and repair left these pins, the macros' tied BIST and delay pins and the few other constant pins on 2,537 tie cells and 1,496 buffers and inverters. A stage after the scan stitch (``flow/ties.tcl``) rebuilds every constant net. It removes each buffer and inverter on a constant net, so that every constant pin takes its tie cell directly, and gives each group of at most eight pins within 50 um of each other a tie cell of its own at their centre. Pins of several macros along one pin edge share tie cells. The stage names the cells ``tie_N`` and their nets ``const_N`` and marks both so that later repair leaves them alone, and the reset-tree stage then has no special case for tied pins. In ``signoff-11`` it replaced 2 tie cells and 1,952 buffers and inverters by 1,582 tie cells for 7,565 flip-flop reset pins, 2,407 macro pins and 16 other pins, with at most 8 pins a tie cell and a worst distance of 43.4 um. ``make check-constants`` holds the finished netlist to these rules, spare inputs included, and finds no buffer or inverter on a constant net outside the spare clusters.

Clock gating
~~~~~~~~~~~~

A register group whose load enable is active in under a tenth of the workload's cycles, and that is not in the skew schedule, is clocked through ``hds_clock_gate`` with that enable and loses its load multiplexers. The gated groups, their flip-flops and the duty of their enables are listed in Clock-gated register groups (:doc:`clock_gating`), which is generated from the census of both releases, together with every low-duty register that keeps its multiplexer and the reason. Registers of one or two flip-flops keep their multiplexers, because a gate cell (30.8 um2) is larger than two multiplexers (18.1 um2 each). The filter state and the forward sums are scheduled and stay ungated.

A gate that clocks registers with a reset also opens while its reset is asserted, so that a reset that is low from time 0 reaches the registers in simulation. No register gains a reset, and the registers that drive a macro's address, data and mask have none. The object number of the slice commands is also part of the run store's write data and had a reset, so it became a register of its own without one, beside the command, which keeps its reset. ``make reset-compare`` holds both rules against release 1.1. The placer puts each gate beside its registers, to which its output net pulls it, and the timer checks its enable at the gate's own clock pin with the propagated clock. The configuration crossing's held word (``u_cdc.cfg_core``) now loads through a gate that the synchronized request opens, so it stays qualified by that request, and the access crossing's result registers load through a gate opened at the start and end of an access.

In ``signoff-11`` 2,418 flip-flops load through 355 gates added in this release, beside the 31 gates of the FIFO entries, and the clock network and flip-flops take 31.4 mW of the workload power against 43.4 mW in release 1.1.

Sizing
~~~~~~

After setup repair at the clock-tree stage, a pass gives slack to spare to area and power, down to a setup slack of 0.6 ns on the placement's wire estimates. Routing and extraction took 0.22 ns from that in a trial build of this release, which leaves the 0.4 ns that this release keeps at the slow corner in ``func``, a goal of the sign-off configuration. In ``signoff-11`` the pass took back every move it tried and left the area at 926,307 um2, because 98.6% of the logic gates (buffers, inverters and flip-flops apart) already have the smallest drive of their function. The setup repair before it had sized 1,581 cells down and 2,047 up. The routed block has a worst ``func`` setup slack of +1.193 ns at the slow corner. Hold is repaired after sizing with the slow and fast corners active, as before.

Spare cells
~~~~~~~~~~~

A stage after placement (``flow/spare_cells.tcl``) places 40 clusters in two rows along the logic band, at y = 386 um and y = 679 um, with a pitch of 192.6 um and the rows staggered by half a pitch. Every flip-flop lies within 200 um of a cluster (worst 175.1 um). A cluster holds two scan flip-flops (sg13g2_sdfrbpq_1), two each of nand2, nor2 and inv, and one each of mux2, a21oi, o21ai, xor2 and buf_4, with four tie cells. One tie-high drives the eight inputs of the NAND and NOR gates, and three tie-lows drive the other 24 inputs, so the flip-flops are held in reset and the outputs are open. A cluster takes 261.3 um2 and the 40 take 10,451 um2, 1.12% of the standard-cell area. Forty clusters of about 250 um2 are about 1% of this block's 930,000 um2 of standard cells, not the 2% that the plan also gives, and the count and contents were kept, since they already bring every flip-flop within 200 um of a cluster. The spare cells are named ``spareN_*``, are on no clock net and no scan chain, and are counted apart from the block's cells. Their place and contents are listed in Spare cells of hds_top (:doc:`spares`), which ``make spare-table`` generates from the finished layout, and ``make check-spares`` checks them there.

Scan chains
~~~~~~~~~~~

The clk_core flip-flops are stitched into seven chains that differ by at most one flip-flop (1,274 or 1,273), and the clk_apb flip-flops form chain 7 on their own (387 flip-flops).

Flow
~~~~

The global-route stage stops on overflow by counting the markers that the router writes into its congestion report, and ``make global-route-selftest`` shows it stopping on a layout whose routing layers are blocked.

Release 1.3: discard marking
----------------------------

Release 1.3 lets the host mark the response table entries whose objects it does not want reported. Bit 27 of a table word becomes ``DISCARD``, and the word still reads back as written. An object whose classification uses a word with ``DISCARD`` set gives no defect record. It takes no place in the defect FIFO, is not counted in ``OVF_DFCT``, sets neither the defect FIFO's sticky flag nor ``LOSS``, and does not stop ``SETS``. The records of the other objects keep their order. The deciding word is the one that the record uses under the rule of release 1.2 for table writes, so an object classified in the same cycle as a table write, or earlier, is decided by the old word and a later one by the new word.

``STATUS`` bit 11 becomes ``DISCARDED``, a sticky flag that the first discarded object sets. It is cleared by a core reset and at the start of every clear sweep, and a discard in the cycle that a sweep starts is not recorded. An APB reset leaves it alone, and it is not part of ``LOSS``. With bit 27 at 0 in every table word the block behaves exactly as release 1.2.

Three registers change their cone. The discard event is ``c5_valid & word[27]`` of the classifier, and the crossing keeps the flag beside its other sticky flags.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - next state in release 1.3
     - in release 1.2
   * - ``u_class.c6_valid``
     - clk_core
     - ``c5_valid & !word[27]``
     - ``c5_valid``
   * - ``u_cdc.discarded`` (new)
     - clk_core
     - 0 at a sweep start, otherwise ``discarded`` or the discard event
     - none
   * - ``u_cdc.hold[11]``
     - clk_core
     - for a ``STATUS`` read, ``DISCARDED``
     - for a ``STATUS`` read, the constant 0

Method
~~~~~~

The make targets and scripts named in this chapter are those of commit 2e2d46d, the last that builds releases 1.2 and 1.3; release 1.4 folded the change into the RTL, bench and model. The change is made as a functional ECO in the metal layers alone on the routed database of release 1.2, which stays as released. It uses spare cells of release 1.2 and adds no cell. The changes are patches in ``eco/eco2`` that make applies to a copy of the released RTL, model and bench in the build folder, and the released files are not edited. The stages are run by make, and each saves its results:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - ``eco2-src``
     - the RTL, model and bench of release 1.2 copied into the build folder and patched
   * - ``eco2-synth``
     - the patched copy synthesized with the released synthesis script, as the reference for equivalence
   * - ``eco2-edit``
     - the routed database of 1.2 opened, and every cell, net and pin of the change found by query from the registers of the RTL, the clock tree, the scan chains and the spare clusters. The spare cells are connected, their inputs are taken off their ties, and the new paths and the other sinks of the new flip-flop's leaf are timed before routing
   * - ``eco2-equivalence``
     - the edited netlist proved equal to the patched synthesis, register by register with ``scan_en`` at 0, before any routing. An undecided point fails it
   * - ``eco2-route``
     - the proved edits replayed inside an incremental global route, and the changed nets routed in detail, with antennas bridged in metal because a metal-only change adds no diode. It writes the database, layout, netlist, parasitics and scan chains of release 1.3
   * - ``eco2-gds``, ``eco2-views``
     - the layout and the hand-off views of release 1.3

The patched copy synthesizes to 34,413 cells, against 34,449 for release 1.2 (``eco2-synth``). The edit stage connected 12 spare cells of 4 clusters and changed 30 nets, and added no cell. The equivalence compared 32,176 points (164 outputs, 29,064 register pins and 2,948 macro pins) over 9,688 paired registers, with no open point and no difference. It takes ``spare9_flop_0`` as the register ``u_cdc.discarded`` and leaves the 668 unused spare cells out of its copy. Its self-test (``make eco2-equivalence-selftest``) makes the C6 valid bit's gate, ``spare28_nor2_0``, a NAND2, and the checker then reports a difference at ``u_class.c6_valid``. The route stage rerouted 31 nets, the 30 changed nets and one neighbour (``u_class.c2_log_mid[0]``), with no router marker, no wiring fault and no antenna violation, and added no cell.

Spare cells used
~~~~~~~~~~~~~~~~

The edit stage takes each group of cells from the nearest cluster that still has them. The classifier's gates come from the cluster nearest ``u_class.c6_valid``, the repeater of the word bit from the one nearest ``u_class.word[27]``, the flag and its gates from the one nearest its chain pair, and the status gates from the one nearest the held register's select gate. Clusters ``spare26``, ``spare28`` and ``spare30`` lie in the north row and ``spare9`` in the south row (Spare cells of hds_top, :doc:`spares`).

.. list-table::
   :header-rows: 1

   * - cluster
     - cell
     - master
     - what it does
   * - spare30
     - ``spare30_buf_0``
     - sg13g2_buf_4
     - repeats ``u_class.word[27]`` towards the classifier's gates
   * - spare28
     - ``spare28_inv_0``
     - sg13g2_inv_1
     - ``!c5_valid``
   * - spare28
     - ``spare28_inv_1``
     - sg13g2_inv_1
     - ``!word[27]``
   * - spare28
     - ``spare28_nor2_0``
     - sg13g2_nor2_1
     - next state of ``u_class.c6_valid``, ``c5_valid & !word[27]``
   * - spare28
     - ``spare28_nor2_1``
     - sg13g2_nor2_1
     - discard event, ``c5_valid & word[27]``
   * - spare28
     - ``spare28_buf_0``
     - sg13g2_buf_4
     - drives the discard event (``ev_discard``) to the flag
   * - spare9
     - ``spare9_flop_0``
     - sg13g2_sdfrbpq_1
     - the register ``u_cdc.discarded``
   * - spare9
     - ``spare9_nor2_0``
     - sg13g2_nor2_1
     - ``!(discarded | discard event)``
   * - spare9
     - ``spare9_nor2_1``
     - sg13g2_nor2_1
     - next state of the flag, ``!sweep start & (discarded | discard event)``
   * - spare9
     - ``spare9_buf_0``
     - sg13g2_buf_4
     - repeats ``u_cdc.discarded`` towards the status gates
   * - spare26
     - ``spare26_a21oi_0``
     - sg13g2_a21oi_1
     - ``!(STATUS select & discarded | bit 11 value)``, from the select net ``_07907_`` and the value net ``_08052_``
   * - spare26
     - ``spare26_inv_0``
     - sg13g2_inv_1
     - bit 11 value with ``DISCARDED``, into pin A1 of the held register's select gate ``_32807_``

The freed tie cells stay in place with fewer loads. The other 40 spare cells of these clusters, ties apart, and the other 36 clusters are left as they were.

The spare flip-flop
~~~~~~~~~~~~~~~~~~~

``u_cdc.discarded`` is ``spare9_flop_0``. Its clock is the leaf net ``clknet_leaf_296_clk_core``, driven by ``clkbuf_leaf_296_clk_core``, with no clock gate between the clk_core root and the leaf. The flag must take a discard in any cycle and clear at any sweep start. A clock gate opens only for the events of its own registers, so a flag behind one would miss a discard in a cycle when its gate is closed (Design review, DR-19). The clock tree may not change, so the flip-flop needs a leaf with room within the fanout limit of 8. In the finished layout of 1.2, 438 clk_core leaves drive flip-flops alone and have fewer than 8 sinks, and 436 of them lie behind a clock gate. Of the two free-running ones, ``clknet_leaf_246_clk_core`` holds its one chain pair in chain 2, of 1,274 flip-flops, and ``clknet_leaf_296_clk_core`` holds three pairs in chain 3 of 1,273. The leaf had 7 sinks and now has 8.

.. list-table::
   :header-rows: 1

   * - pin
     - net
     - chosen as
   * - CLK
     - ``clknet_leaf_296_clk_core``
     - free-running clk_core leaf with room, holding a chain pair of the shorter length
   * - RESET_B
     - ``net13010``, from ``rebuffer13009``
     - a net of the core reset tree with the root of the crossing's sticky flags (``u_cdc.sticky[6]``), nearest the flip-flop, 4 loads before and 5 after
   * - SCE
     - ``net2181``, from ``rebuffer2181``
     - a net of the scan enable tree with the root of its chain neighbour's, nearest the flip-flop, 7 loads before and 8 after
   * - SCD
     - ``u_runb.pos4[6]``
     - the chain predecessor's output
   * - Q
     - ``u_cdc.discarded``
     - drives the SCD pin of ``u_runb.pos3[9]``, the chain successor

The flip-flop joins chain 3 between ``u_runb.pos4[6]`` and ``u_runb.pos3[9]``, both sinks of its own leaf, so that neither scan hop has clock skew to cover and hold is met without added logic (Design review, DR-20). The edit stage takes the pair whose way through the nearest cluster with the cells needed is shortest. Chain 3 grows from 1,273 to 1,274 flip-flops, so the clk_core chains hold 1,274 (chains 0, 2, 3 and 4) or 1,273 (chains 1, 5 and 6), and chain 7 keeps 387. The sweep start comes from the net ``u_runb.ev_sweep_start`` itself, which had 2 loads.

Hold of the new paths
~~~~~~~~~~~~~~~~~~~~~

A metal-only change can add no hold buffer. The edit stage therefore times every new path and every other sink of the leaf before routing, with the release's extracted parasitics on the nets that kept their pins and placement estimates on the 30 changed nets. Setup is taken at the slow corner and hold at the fast and slow corners, each in ``func`` and ``shift``. A scan hop with less than 0.05 ns of hold at the fast corner would take an inverter pair of spares of its cluster in front of its SCD pin. None was needed. The slacks in ns, before routing (``eco2-edit``):

.. list-table::
   :header-rows: 1

   * - path
     - end pin
     - setup, slow, func
     - hold, fast, func and shift
     - hold, slow, func
   * - ``u_cdc.discarded`` next state
     - ``spare9_flop_0/D``
     - +5.862
     - +0.300
     - +0.821
   * - scan hop into ``u_cdc.discarded``
     - ``spare9_flop_0/SCD``
     - +7.075
     - +0.265
     - +0.759
   * - scan hop out of ``u_cdc.discarded``
     - ``u_runb.pos3[9]/SCD``
     - +7.182
     - +0.244
     - +0.677
   * - ``u_class.c6_valid`` next state
     - ``u_class.c6_valid/D``
     - +6.218
     - +0.339
     - +0.924
   * - ``u_cdc.hold[11]`` next state
     - ``u_cdc.hold[11]/D``
     - +3.695
     - +0.412
     - +1.231
   * - the leaf's seven sinks of 1.2, worst D pin
     - 
     - +7.095
     - +0.162
     - +0.492
   * - the leaf's seven sinks of 1.2, worst SCD pin
     - 
     - +7.066
     - +0.084 (``u_runb.pos4[0]``)
     - +0.349

The worst new path has +0.244 ns of hold at the fast corner, and the worst sink of the leaf +0.084 ns. Hold in ``shift`` equals hold in ``func`` at the fast corner and lies within 0.001 ns of it at the slow corner.

On the routed layout, the route stage's own timing of the whole block gives a worst setup slack of +1.065 ns at the slow corner in ``func`` and a worst hold slack of +0.037 ns at the fast corner (``eco2-route``). The same paths timed on the routed layouts with their extracted parasitics (``make eco2-routed-paths``) show what the new sink costs its leaf. The leaf's other sinks lose 7 to 9 ps of hold at the fast corner, and the worst of them, ``u_runb.pos4[0]/SCD``, keeps +0.093 ns (+0.100 ns in release 1.2). The worst new path, the scan hop out of the new flip-flop into ``u_runb.pos3[9]``, has +0.221 ns. Sign-off's ``slack`` check on the ECO's database judges every path of the block at both corners in both modes.

Masks
~~~~~

Only wires and vias change. New and changed wiring lies on Metal2 to Metal5, with Via1 to Via4. Metal1 changes only by the landing shapes of added and removed Via1 cuts on cell pins, since the block has no routed wire on Metal1. Six rerouted nets reach Metal5 (``_07907_``, ``clknet_leaf_296_clk_core``, ``eco2_flag_far``, ``ev_discard``, ``u_class.c5_valid`` and ``u_class.word[27]``). Two of them, ``ev_discard`` and ``eco2_flag_far``, are new nets, for which the route stage asks for Metal2 to Metal4. The router repaired one antenna violation with a jumper on one net. These layers come from a comparison of the wiring of the 31 rerouted nets in the finished DEFs of 1.2 and 1.3, and a sign-off run of the frozen check alone (``signoff-eco2-frozen``), with Metal5 and Via4 still among its frozen layers, found new Via4 cuts on six nets.

.. list-table::
   :header-rows: 1

   * - layers
     - release 1.3 against release 1.2
   * - every base layer
     - unchanged
   * - Metal1 to Metal5, Via1 to Via4
     - drawn anew
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged

Sign-off's frozen check holds the level ``hds_top_eco2`` to the base layers, the placement, the pins and their order, the outline, the clock tree (``spare9_flop_0`` the one allowed new sink) and the four top layers of release 1.2. It passed all 11 items in ``signoff-12``, and the level passed sign-off there with 31 checks. Its goals allow no cell added, removed, moved or resized.

Release 1.4: 150 MHz
--------------------

Release 1.4 runs clk_core at 150 MHz (6.667 ns) for a scanner that samples at 150 MS/s. The function of release 1.3, the register map, the pins and their order, the outline, the macro places, the modes, the clock names, clk_apb at 40 MHz and the scan clocks at 25 MHz stay as they are, and so do the uncertainties and port delays. One sample set is still taken per cycle, and both one-cycle loops stay. It is a full-layer revision built from the trunk as level ``hds_top_150``.

Channel pipeline
~~~~~~~~~~~~~~~~

At 6.667 ns the profile read and the filter no longer fit the stages of release 1.3, and the channel flag's product no longer fits the filter stage. Release 1.4 therefore spends the spare latency cycle on a register stage between the profile capture register and the filter (E3), and moves the flag's product and compares into the transport stage to the run builder (E4 to E5). The stages are listed in Pipeline.

The latency from the input register to the residual flag at the run builder is 5 cycles, against the limit of 5 (4 in release 1.3). The sample, the set's control, its position, its strobe and valid bits and the active ``MASK``, K and MINRES move one stage further with it, so every set is still judged with the configuration that was active when it entered E1. The records that leave the block are those of release 1.3, one cycle later.

The filter takes as its state the captured profile word at the first sample of a visit to a bin, and its own state register while the visit continues, as in release 1.3. The estimate update (Background tracker) still closes in one cycle from E4 to E4.

Channel flag
~~~~~~~~~~~~

At E4 the channel registers the residual ``x - est`` (17 bits with its sign) and the MAD of the state used for the set, both of which the filter forms anyway, together with the set's K and MINRES. The product ``K x MAD`` and both compares (``16 x residual > K x MAD`` and ``residual > MINRES``) are formed from these registers and load the run builder's flag registers at E5. The flag is the same function of the same operands as in release 1.3, a 16 x 8 multiply and two compares on about 1.4 mm of wire, and it reaches the run builder in the same cycle relative to the filter.

Forwarding of write-backs in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a set enters a new bin, the state of the bin that it leaves is written back through port B. The write-back word is loaded into the first write register (w1) at E4 of the leaving set, from the filter state, which then holds the old bin's state after its last set, and the macro writes it at the next edge. It then moves through the write registers w2 and w3, one a cycle, which keep the address and word after the macro has written them.

A read of a bin samples the macro at E1. A set that enters the input register d cycles after the leaving set reads at edge E(1 + d) of the leaving set, and the write is performed at E5 of the leaving set, so the read misses the write for d = 1 to 4 (at d = 4 the read and the write meet at one edge, which the macro does not order). The profile stage of the reading set loads at edge E(3 + d) of the leaving set, and at that edge the newest state of the bin is in one of these places:

.. list-table::
   :header-rows: 1

   * - distance d
     - the profile stage takes
   * - 1
     - the filter state, which w1 loads at the same edge
   * - 2
     - w1
   * - 3
     - w2
   * - 4
     - w3
   * - 5 and more
     - the captured word, which holds the write

In release 1.3, with the filter one stage earlier, the distances were 1 to 3 and the sources w1 to w3. Where several of the write registers hold the bin, the newest wins. The filter state is a source only when the set before the reading set left the bin (d = 1), because the state is not written back otherwise. The write registers are compared whether or not they hold a write, because the clear sweep after every reset fills them with words that equal the macro's.

The select is formed from the set's bin at E1 and registered at E2, so the path from the capture register into the profile stage is a registered-select multiplexer alone. A continuing visit takes the filter's own state, by a select registered at E3, whatever the profile stage holds. Under dither across a bin edge (bins A, B, A, B, ...), each return to a bin reads it at distance 1 from its own write-back and takes the word from the filter state.

The flag's compares (``16 x residual > K x MAD`` and ``residual > MINRES``) are no longer registered in the channel as in release 1.1. The channel holds K and MINRES with the set at E2, E3 and E4, and the run builder's E5 flag register takes both compares with the set's take and learning bits.

Budgets at 6.667 ns
~~~~~~~~~~~~~~~~~~~

The setup uncertainty of 0.25 ns leaves 6.417 ns a cycle, from which the 5% derate of the path and the capture register's setup come off. At the slow corner the budgets are:

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - how it closes
   * - 2P 512x32 read into its capture register
     - the read of 6.56 to 6.70 ns derated to 7.04 ns, with 0.31 ns of setup and 0.25 ns of uncertainty, needs 7.60 ns, 0.93 ns beyond the period
     - the macro clocked 1.0 ns early and its capture register 0.3 ns late (schedule below)
   * - 1P 512x32 read
     - 6.38 to 6.52 ns, needs 7.41 ns, 0.74 ns beyond the period
     - as the 2P 512x32 macros
   * - 2P 256x32 read
     - 5.25 to 5.39 ns, needs 6.22 ns, 0.45 ns within the period
     - the macro clocked 0.5 ns early, which leaves about 0.7 ns
   * - macro inputs
     - with the macro 1.0 ns early and up to 0.97 ns of setup (WEN falling), a register at the median has about 4.2 ns to the pin
     - address, data, mask and enables come from registers beside the pins
   * - filter loop
     - from the filter state to itself, where no offset helps
     - setup repair at 6.667 ns; the profile stage takes the capture register's late clock out of the path into the filter
   * - channel flag
     - a 16 x 8 multiply and two compares on about 1.4 mm of wire
     - the transport stage E4 to E5, which holds nothing else
   * - south inputs
     - 6.667 - 3.7 - 0.25 = 2.72 ns from the pin to the input register, counted from the mean clock arrival; a register clocked earlier than the mean, with its setup, has less
     - input registers beside the pins, and setup repair on the port buffers' nets
   * - north outputs
     - 6.667 - 3.3 - 0.25 = 3.12 ns from the launching register to the pin
     - the record data leave through each FIFO's read multiplexer from its read pointer and entries, which sit beside the pins, and setup repair sizes that multiplexer

The grouper and the classifier keep their cycles (Grouper, Rate), which are counted in cycles and hold at any clock, and the workload run must still give one set per cycle.

Skew schedule of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 512-word read takes longer than the period, so the macro lead alone no longer closes it. The schedule separates the macro and its capture register. The read needs the capture register 0.93 ns after the macro, the clock paths' own derate takes about 0.13 ns where the macro's feed and the capture group's branch part, and each of the two groups may land 0.1 ns from plan, so they are planned 1.3 ns apart. That leaves about +0.04 ns with every tolerance against it. The macros keep -1.0 ns, so that the macro input hold (up to 1.03 ns at the slow corner) is still cut, and the capture registers take +0.3 ns.

.. list-table::
   :header-rows: 1

   * - group
     - planned offset
     - reason
   * - clock pins of the 2P 512x32 and 1P 512x32 macros (6)
     - -1.0 ns
     - the read and the SRAM input hold, as above
   * - capture registers of those macros (``cap``, ``store_word``, ``word``)
     - +0.3 ns
     - 1.3 ns after their macro
   * - clock pins of the 2P 256x32 macros (4)
     - -0.5 ns
     - a read of 5.4 ns, and it cuts the SRAM input hold
   * - filter state of each channel (``filt_est``, ``filt_mad``)
     - +0.3, 0.0, +0.1 and +0.15 ns for channels 0 to 3
     - the offsets that balance the slack into and out of each group on the placed layout (``make loop-slack``)
   * - forward sums of each slice (``fwd_rec``)
     - +0.4 ns
     - the paths out have over 2 ns to spare, and a later clock gives the paths in the margin that routing takes

The table with every group's query and full reason is ``flow/skew_schedule.tsv``, and ``make check-schedule`` holds the routed layout to it within 0.1 ns and to 1.2 ns of the median. A later group adds hold on the paths into it at the fast corner, which the hold repair takes up with buffers.

Timing exceptions of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exceptions keep their kind and number. The functional bounds follow the clock: the crossings and the reset pins are bounded by one clk_core period of 6.667 ns in ``func``, and the crossings keep that bound in ``shift``, where the wires are the same. The reset pins' bound in ``shift`` does not follow it. In ``func`` the reset pins reach only the reset synchronizers and their bypass inputs, while in ``shift`` they reach about 2,000 reset pins past the synchronizers, and the tester holds them high through the shift (``shift_resets_high_core``, ``shift_resets_high_apb``). They are tester inputs there, so they take the budget of the scan ports, a quarter of the scan period (10 ns).

Flow of release 1.4
~~~~~~~~~~~~~~~~~~~

The flow of release 1.2 is kept with two changes. After the clock tree and the schedule, setup is repaired at 6.667 ns in two passes with a margin of 0.2 ns, in place of the area sizing pass, which had taken cells down to 0.6 ns of slack. The skew schedule is the one above. The clock gates, the constants stage, the 40 spare clusters, the balanced chains, the pins, the pin order, the outline, the die and the macro places are those of release 1.2, and ``make check-floorplan`` holds them to release 1.1.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 was signed off in run ``signoff-13`` (commit d2d9f2f) and by the release bars in ``release-6``. At the slow corner the worst setup slack is +0.305 ns in ``func``, on a 512-word read into its late capture register, and +2.641 ns in ``shift``, and the worst hold slack is +0.069 ns, at the fast corner. Every schedule group lies within 43 ps of its plan, the clk_core median insertion delay is 2.267 ns, the skew among unscheduled flip-flops 0.250 ns and the hold buffers 1.30% of the standard-cell area. The workload draws 70.8 mW at the typical corner, and the static drop is 0.085%. The block places 46,849 cells, with 9,973 flip-flops. The classes of the feasibility timing and what closed each, with the figures against release 1.3, are in the run record of release 1.4.

Release 1.5: memory built-in self-test
--------------------------------------

Release 1.5 adds a memory built-in self-test of the ten macros, run at speed on clk_core and controlled over APB, so that production test reaches 1.218 mm2 of SRAM that release 1.4 left outside the scan chains with its test pins tied off. It is a full-layer revision of release 1.4 built as level ``hds_top_150``. The function, the registers of release 1.4 and their addresses, the pins and their order, the outline, the die, the macro places, the modes, the clock names, 150 MHz, the latency of 5 and both one-cycle loops stay as they are. The registers and what the host sees are in the interface document (Memory self-test).

Test algorithm
~~~~~~~~~~~~~~

The test is March C- (10N) run twice, with a solid background and with a checkerboard one, over 512 addresses, so it takes 10,240 operations, 68.3 us of operations at 6.667 ns. March C- finds every stuck-at, transition and unlinked coupling fault between two cells and every address decoder fault of the classic fault models. The checkerboard pass adds the faults that a neighbouring bit's opposite value provokes, which the solid pass cannot excite. Every operation goes to all ten macros in the same cycle, one a cycle, so the test's time does not grow with the number of macros, and a two-port macro never sees a read and a write in one cycle. The object slices have 256 words and take no operation at addresses 256 to 511.

Each macro is tested through the ports that the function uses. The two-port macros write through port B and read through port A, and the response table reads and writes through its one port. Reads are compared after the capture register that the function already has beside each macro's output pins, which loads on every cycle, so a bit line or sense amplifier fault on the read path into the logic is seen. The write bit mask is all ones.

Structure
~~~~~~~~~

The sequencer ``u_bist`` (``hds_bist``) stands in the centre column between the run store and the table. It counts the elements, the background and the address, and sends one operation a cycle: read or write, address, background word and its inversion, and whether the read belongs to the last element. The operation is sent east and west with a register stage in each channel tile, as the residual transport is, so no path crosses more than one tile in a cycle.

A collar (``hds_bist_collar``) stands beside each SRAM wrapper, in the unit that owns the macro: ``u_ch0.u_prof_bist`` to ``u_ch3.u_prof_bist``, ``u_group.u_store_bist``, ``u_obj0.u_rec_bist`` to ``u_obj3.u_rec_bist`` and ``u_class.u_tbl_bist``. Its registers drive the macro's test pins with no logic after them: test enable, memory, write and read enable, address, data. It delays the expected word by its own fixed latency, from its pin registers through the macro and the capture register to its compare register, so each comparison is exact without any timing across the strip. The collar keeps the macro's result: a sticky 32-bit failing-bit mask, the OR of every miscompare, and the address of the first failing read. The results reach the core's register read through a registered return path with one stage a tile.

The wrappers take the test pins from the collar in place of the tie-offs of release 1.4. The test bit mask is all ones on every port that the test writes, since the 1.4 tie-off of 0 would write nothing. Both test clock pins of each port connect to the macro's clock net. ``A_DLY`` and ``B_DLY`` stay at 1.

Test enable and quiet cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty has no timing arc on the test enable, which selects the macro's clock and every input. It therefore switches only in a cycle in which no access enable of the macro is high, with none high in the cycle before and the cycle after, and it is driven from a flip-flop with no logic after it. Every functional access enable of every macro is held low from the cycle before the test enable rises to the cycle after it falls. The profile read enable, which follows ``smp_valid`` in every core state in release 1.4, is held low there too. An assertion in each SRAM wrapper checks these quiet cycles in simulation. It is off while ``scan_en`` is high, since shift loads these registers with any value.

The registers that drive the test enable and the test's memory, write and read enables are never clock-gated and take the macro reset (``mac_rst_n``). The access enables clear at its first edge and the test enable one edge later, so a core reset, a start from any power-up state and the four-state reset check leave every test enable at 0 with the quiet-cycle rule kept. The rest of the sequencer and the collars is clock-gated while no test runs.

Clocks and timing
~~~~~~~~~~~~~~~~~

The test clock pins hang on their macro's early branch with the functional clock pins, so each two-port macro has four clock pins and the table two, and the skew schedule holds every one of them to the macro's offset within 100 ps. The collars' pin registers are unscheduled, as the functional input registers are, and meet the macro input budget of about 4.2 ns. The compare after a capture register clocked 0.3 ns late has about 6.1 ns. The test data and address pins have the same input hold as the functional pins, so the hold repair adds delay cells on them too. The test enable is timed against its macro's clock by a data check in the constraints (Timing exceptions of release 1.5).

Timing exceptions of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exceptions of release 1.4 stay. Release 1.5 adds one data check from each clock pin of a macro port to that port's test enable, in both modes (``set_data_check``, listed in the exceptions table of the constraints check). In ``func`` the enable must settle 1.0 ns before the port's next clock edge, the largest setup of the macro's inputs in the slow Liberty (0.97 ns), and must not change within 0.4 ns after the edge that launched it, the largest hold of the inputs in the fast Liberty (0.36 ns), where hold binds. The quiet cycles make any later change harmless, so the check needs only to keep the change out of the window around the edge. At the slow corner the inputs' hold reaches 0.91 ns, which the check does not ask. There the enable's register, clocked at the median, fires more than 1 ns after the macro's early clock. A hold of 0.95 ns at every corner made the hold repair put 3.7 ns of delay cells on one enable and cost that enable's setup all but 15 ps. In ``shift`` the registers move with the chains, so the quiet cycles do not hold and the macros may read or write at any edge, which changes nothing that the chains capture. The same check there keeps each change of the enable out of the setup and hold window of the clock pins.

What the test does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test does not run both ports of a two-port macro in one cycle, so port interaction and the write-collision behaviour are not tested. It does not use the read path of port B or the write path of port A of the two-port macros, which the function does not use either. It does not test data retention, since it has no pause, or the write bit masks, which the function holds at all ones. The macros' functional address, data and enable pins and the logic in front of them are not tested either, since the test goes through the test pins and scan captures nothing at a macro's inputs.

Release 1.6: a derivative for a 3 mm slot
-----------------------------------------

A second scanner chip places the block beside a converter bank 3.0 mm wide, in a slot 3.07 mm wide and as tall as the block needs. Release 1.6 lays out the design of release 1.5 a second time, in an outline for that slot. Only the layout changes. The RTL, the bench, the model, the constraints of both modes, ``clk_core`` at 150 MHz, the register map, the pins and their order on each edge and every target of release 1.5 stay as they are. The edges keep their roles: samples, angle, track strobe and ``clk_core`` on the south edge, both record streams on the north edge, and APB, the resets and scan on the west edge.

Levels
~~~~~~

The trunk builds two levels from one checkout and one synthesized netlist. ``hds_top_150`` is the 4:1 strip of release 1.5, whose layout does not change and is compared with the finished layout of its last sign-off. ``hds_top_3mm`` is release 1.6. Each level has its own configuration, floorplan settings, pin table, skew schedule table, build folder, views and sign-off run, and the locked limits of the two differ only in the die ceiling. The RTL, the bench, the model and the macro models are locked as released in 1.5, so the bench, coverage and mutants run once for both. The floorplan, pin, power grid, clock and placement scripts read the level's settings and find macros, collars and register groups by query, so no script holds a coordinate of either outline. ``make signoff`` builds and signs off both levels from a clean checkout, and CI places both.

Outline
~~~~~~~

The core's width is set by the north row with its channels, because the four object slices are the widest row and the record channels must hold their pins. Each record channel carries 66 pins at a pitch of 0.96 um on Metal4 and needs one pitch at each end, 65.3 um in all, and is made 70 um wide. A core of 3,000 um would leave 54.3 um for each (Design review, DR-30).

.. list-table::
   :header-rows: 1

   * - part of the north row
     - width
   * - four 2P 256x32 slices, 702.83 um each
     - 2,811.32 um
   * - west and east ends, 20 um each
     - 40.00 um
   * - channel between O0 and O1
     - 40.00 um
   * - defect record channel, O1 to O2
     - 70.00 um
   * - haze record channel, O2 to O3
     - 70.00 um
   * - total
     - 3,031.32 um

The macros stand on the 0.48 um site grid, so each step along the row is rounded up to it, and the four slices with their channels and ends take 3,032.59 um. The core is 3,032.64 um wide (6,318 sites), and it may not exceed 3,050 um. Its height comes from a starting utilization of 52% of the release 1.5 netlist, whose cells and macros take about 2.06 mm2 as the floorplan counts them. That area is rounded up to whole rows of 3.78 um, which gives 346 rows. The die adds the strip's margins of 9.6 um on the west and east sides and 7.56 um on the south and north sides.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 3,032.64 x 1,307.88 um (346 rows)
   * - die
     - 3,051.84 x 1,323.00 um (4,037,584 um2)
   * - die ceiling of the locked limits
     - 4,045,000 um2
   * - logic band between the rows
     - about 951 um high

The ceiling covers only the rounding to rows and sites. The outline is fixed at the first floorplan of release 1.6 and never grows, and the floorplan stops if a netlist fills more than 57% of it. The block is about 2.3:1 in place of 4:1.

Macro arrangement
~~~~~~~~~~~~~~~~~

A row of four profiles is 2,742 um and a row of four slices 2,811 um, so neither the run store nor the response table fits in its row, and both move into the logic band. The rows keep their order from the data flow: the profiles face their channel tiles from the south, and the slices face their tiles and the record pins from the north.

.. list-table::
   :header-rows: 1

   * - macros, west to east
     - master and size
     - orientation
     - place
   * - P0, P1, P2, P3 (``u_ch0.u_prof`` .. ``u_ch3.u_prof``)
     - 2P 512x32, 685.49 x 219.77 um
     - MX, pins facing north
     - south row, centred in the core with 40 um channels, which leaves about 85 um at each end for placement
   * - O0, O1, O2, O3 (``u_obj0.u_rec`` .. ``u_obj3.u_rec``)
     - 2P 256x32, 702.83 x 136.97 um
     - R0, pins facing south
     - north row, with the channels and ends of the width table above
   * - RS (``u_group.u_store``)
     - 2P 512x32, 685.49 x 219.77 um
     - MX, pins facing north to the grouper
     - in the band over P1, moved west until it clears the defect record channel by a halo of 10 um
   * - TBL (``u_class.u_tbl``)
     - 1P 512x32, 416.64 x 191.34 um
     - R0, pins facing south to the classifier
     - in the band, centred under O2 alone

Each band macro keeps a depth of rows from the row that it faces, so that the tile between them is not squeezed. RS's lower edge lies above P1's pin edge by the placed area of the channel-1 tile in release 1.5, spread over P1's width at the placement density of 0.60. TBL's upper edge lies below O2's pin edge by the placed area of the O2 slice tile, taken the same way. Either depth is at least 100 um, and each is rounded to whole rows. Centred over P1, RS would reach 31 um into the x span of the defect record channel, whose nets run north to their pins, so it is moved west of that channel by the macro halo. Neither band macro may lie over the centre sample channel, a record channel or the clock trunk's lane, which is the x span of the centre channel between P1 and P2 running north through the band (Design review, DR-32 and DR-33). The exact coordinates of every macro are given by the floorplan report, and those of the pins by the level's pin table.

.. list-table::
   :header-rows: 1

   * - channel
     - width
     - pins
   * - P0 to P1
     - 40 um
     - samples of channels 0 and 1
   * - P1 to P2 (centre)
     - 40 um
     - angle, valid, track strobe and ``clk_core``
   * - P2 to P3
     - 40 um
     - samples of channels 2 and 3
   * - O0 to O1
     - 40 um
     - none
   * - O1 to O2 (defect)
     - 70 um
     - defect record, valid and ready
   * - O2 to O3 (haze)
     - 70 um
     - haze record, valid and ready

Logic band
~~~~~~~~~~

The centre units (run builder, grouper, classifier and self-test sequencer) have a region about the core's centre line between the channel tiles and the slice tiles, sized from their placed area in release 1.5 and the band macros in it, because their flip-flops alone would not fit between two macros on the centre line (Design review, DR-31). The placer has no fences, so the regions are the plan against which the first placement is measured (``make first-placement``), and the record states which tile regions gave way. The self-test sequencer's region is the box between RS's and TBL's pin edges. Each channel tile lies over its profile, each slice tile under its slice, and APB and the crossings at the west end of the band, as in the strip. The collars stand beside their macro's pin edge.

The outer macros lie closer to the centre than in the strip, but the centre units spread wider than the strip's column. The residual transport, the run store and table paths, the slice broadcast and the record outputs are therefore measured at the first placement, with the unit regions and the placed setup, and recorded before routing (run record *Release 1.6*, ``runs/release_1_6.rst``). The residual transport and the slice broadcast keep their register stages, and the self-test's stream and replies keep a stage in each channel tile.

Clock tree of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters in the centre channel of the south edge. The trunk runs north in the lane that no band macro covers, since Metal4 is blocked over the macros and Metal5 runs east and west with the grid straps, and branches east and west along both rows. The groups and planned offsets are those of release 1.5: the six 512-word macros at -1.0 ns with their capture registers at +0.3 ns and the four slices at -0.5 ns. The loop groups take their offsets from this level's placed timing (``make loop-slack``). All 56 macro clock pins must lie within 100 ps of plan, the median insertion delay at or below 3.0 ns, the skew among unscheduled flip-flops at or below 0.6 ns and the hold buffers under 8% of the standard-cell area. The early taps of RS and TBL in the band are checked on the first tree.

Power grid, scan and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is that of release 1.5, with its Metal5 and TopMetal1 straps over the whole core, the band macros included, and the TopMetal1 straps as the supply pins. The eight scan chains are ordered on this placement, and their lengths differ by at most one flip-flop.

Two rows of spare clusters at a quarter and three quarters of a 951 um band leave the band's edges about 233 um from the nearest row (Design review, DR-34). Release 1.6 therefore places 48 clusters in three staggered rows of 16 across the band, and a cluster that falls on a band macro is moved beside it. Every flip-flop must lie within 200 um of a cluster, and the review expected a worst distance of about 182 um.
