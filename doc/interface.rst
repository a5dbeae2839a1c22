Tikopia-HDS interface
=====================

This is what the block shows at its ports and registers. It is written so that the block can be verified from it, with the functional rules in the specification (plan). Bit fields are given high to low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - sample clock, 150 MHz (150 MS/s, one sample set a cycle)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous assertion, release synchronized in the block
   * - ``smp_valid``
     - in
     - 1
     - clk_core
     - a sample set is presented in this cycle
   * - ``smp_ch0`` .. ``smp_ch3``
     - in
     - 16 each
     - clk_core
     - unsigned samples of the four collection channels
   * - ``smp_angle``
     - in
     - 16
     - clk_core
     - spindle angle, one turn is 65536 counts
   * - ``smp_track``
     - in
     - 1
     - clk_core
     - track strobe, high on the first set of a track
   * - ``dfct_valid``, ``dfct_data``
     - out
     - 1, 64
     - clk_core
     - defect records
   * - ``dfct_ready``
     - in
     - 1
     - clk_core
     - the framer takes a defect record
   * - ``haze_valid``, ``haze_data``
     - out
     - 1, 64
     - clk_core
     - haze records
   * - ``haze_ready``
     - in
     - 1
     - clk_core
     - the framer takes a haze record
   * - ``clk_apb``
     - in
     - 1
     -
     - host interface clock, 40 MHz, asynchronous to clk_core
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low, asynchronous assertion, release synchronized in the block
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - clk_apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - clk_apb
     - byte address, bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - clk_apb
     - write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - clk_apb
     - read data, ready, error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan clocks
     - scan chains, eight of them

Both record streams use valid and ready. A record is transferred at a rising edge of clk_core where valid and ready are both high. Valid stays high and data stays stable until the transfer. The sample input has no ready: every presented set is either taken or ignored by the rules below.

Sample sets and tracks
----------------------

A sample set is presented when ``smp_valid`` is high at a rising clock edge. ``smp_track`` high on a presented set marks the first set of a new track (a strobe set). ``smp_track`` is ignored in cycles without ``smp_valid``. Sets are taken one per cycle at most, with no stall.

Processing follows three states. After a core reset, or when the configuration asks for a clear, the block runs the clear sweep for 516 cycles and takes no sets. It then idles until a strobe set. At each strobe set, a configuration that the core has received since the previous strobe set becomes active. If that configuration has ``CLEAR`` set, a new clear sweep starts and the strobe set is not taken. Otherwise the block processes from this set on if ``ENABLE`` is set, and idles if not. While processing, every presented set is taken. A configuration write completed on APB at least 64 clk_core cycles before a strobe set takes effect at that strobe set. Strobe sets that arrive during a sweep are ignored, so a configuration that arrives then waits for the first strobe set after it. A strobe set that stops processing ends the open run and queues a track boundary, and a strobe set that starts processing also queues a track boundary.

Counted at the ports, with edge 0 the first rising edge of clk_core at which ``rst_core_n`` is sampled high after a core reset, the clear sweep holds the core from edge 2 to edge 518, and the first strobe set that can be taken is the one presented at edge 518. After a strobe set presented at edge s that applies ``CLEAR``, the sweep runs from edge s + 1, and the first strobe set that can be taken is the one presented at edge s + 517. After a memory self-test, the sweep starts at the edge at which ``DONE`` sets (edge d, so a status copy made at edge d + 1 is the first to read it), and the first strobe set that can be taken is the one presented at edge d + 516.

Each strobe set that queues a boundary costs the block at least three cycles of grouping, so tracks of one or two sets lose boundaries to a full run FIFO even without flagged sets. The rate promise (one set per cycle, with no run or boundary lost while no run overlaps more previous runs than the window holds) holds for tracks of at least 570 sets. That bound is derived for the worst boundary, at which 16 objects are folded and 240 close, with runs ending every second cycle in the track after it (specification, Grouper). Shorter tracks are outside the promise.

The first track processed after a clear sweep is the learning track. No sample is flagged in it, and the background filters use a shift of 2 in place of ``SHIFT``.

The position of a set within its track is a 12-bit value. At a strobe set the reference angle is set to the set's angle and the relative angle to 0. At every later taken set, the step is the set's angle minus the furthest angle reached so far in the track, taken as a signed 16-bit value. A positive step is added to the relative angle, which saturates at 65535, and the furthest angle becomes the set's angle. A step of zero or less leaves both unchanged. The position is bits 15:4 of the relative angle. Positions therefore never decrease within a track, and dither or backward steps hold them.

Defect records
--------------

A defect record is produced when an object closes. Objects and their closing are specified in the plan (grouper). The record is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:56
     - ``runs``
     - number of runs in the object, where a run ends after 1,024 sets, saturating at 255
   * - 55:44
     - ``peak``
     - largest positive residual of the object in any of the four channels, whatever ``MASK`` holds, bits 15:4
   * - 43:28
     - ``size``
     - integrated intensity (the sum of the four channels' sums of positive residuals, whatever ``MASK`` holds) scaled by the table coefficient, saturating at 65535
   * - 27:24
     - ``type``
     - bits 31:28 of the response table word
   * - 23:12
     - ``stop``
     - largest end position of the object's runs
   * - 11:0
     - ``start``
     - smallest start position of the object's runs

The objects that close at one track boundary leave in ascending order of their object number, and after every record of the boundary before. The defect FIFO holds 8 records, counting the one presented at the port. A record that finds 8 records held is dropped and counted (``OVF_DFCT``), even if one leaves in the same cycle.

From release 1.3, an object whose table word has ``DISCARD`` (bit 27) set gives no record. It takes no place in the defect FIFO, is not counted in ``OVF_DFCT``, sets neither the defect FIFO's sticky flag nor ``LOSS``, and does not stop ``SETS``. The records of the other objects keep their order. The deciding word is the one that the object's record would use by the rule for table writes (Register map), so an object classified in the same cycle as a table write, or earlier, is decided by the old word. The first discarded object sets ``DISCARDED`` (``STATUS`` bit 11). With bit 27 at 0 in every table word the block behaves exactly as release 1.2. The table has no reset, so the host must write bit 27 of every word that it loads, with 0 where objects are to be reported.

Haze records
------------

A haze record is ``{haze_ch3, haze_ch2, haze_ch1, haze_ch0}``, the 16-bit haze estimates of one bin, 16 bits each, channel 0 in bits 15:0. The bin of a set is ``smp_angle[15:7]``. A taken set whose bin differs from the bin of the previous taken set leaves the previous bin. The leave is forward when the new bin minus the old bin, modulo 512, lies between 1 and 255. A forward leave of bin b gives a record for b, holding the four estimates as they stand after the last set in b, when all of the following hold, judged in the track of the previous set:

- no record has been given yet in this track, or b minus the bin of the last record, modulo 512, lies between 1 and 255;
- fewer than 512 records have been given in this track.

At a strobe set the judgement above is made first, and the track's record state is then cleared. After a clear sweep there is no previous taken set. A bin that the angle jumps over gives no record. Under dither or backward steps a bin gives at most one record in a track. The haze FIFO holds 8 records, counting the one presented at the port. A record that finds 8 records held is dropped and counted (``OVF_HAZE``), even if one leaves in the same cycle.

Register map
------------

Every access has one wait state at least (``apb_pready`` is low in the first cycle of the access phase), and read data always comes from a register. Addresses not listed read as 0, ignore writes and end with ``apb_pslverr`` low. A write to a read-only register has no effect. A write to ``INFO`` ends as a read of it does. A write to a read-only core register ends in the APB domain, as a write to an unlisted address does, with ``apb_pslverr`` low, and does not reach the core, so it completes even while the core is in reset, where a read of the same register ends with ``apb_pslverr`` high. Unused bits of a register read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0x0
     - 0: ``ENABLE``, process sets. 1: ``CLEAR``, writing 1 requests a clear sweep, and it reads 1 until the request has been sent to the core. Writing 0 does not withdraw a request that has not been sent
   * - 0x004
     - ``SHIFT``
     - rw
     - 0x6
     - 3:0: shift of the background filters
   * - 0x008
     - ``MASK``
     - rw
     - 0xF
     - 3:0: channels whose flags start and extend runs
   * - 0x00C
     - ``REFCH``
     - rw
     - 0x0
     - 1:0: reference channel of the classifier
   * - 0x010 .. 0x01C
     - ``K0`` .. ``K3``
     - rw
     - 0x40
     - 7:0: threshold multiple of channel 0 to 3, unsigned with 4 fraction bits
   * - 0x020
     - ``INFO``
     - r
     - 
     - 3:0: ``GROUP_WINDOW``
   * - 0x030 .. 0x03C
     - ``MINRES0`` .. ``MINRES3``
     - rw
     - 0x0
     - 15:0: minimum residual of channel 0 to 3, in sample counts (release 1.1)
   * - 0x100
     - ``STATUS``
     - r, core
     - 0x0
     - 0: ``SWEEP_DONE``. 1: ``LEARN``. 2: ``ACTIVE``. 3: ``LOSS``. 10:4: sticky overflow flags of run FIFO, window, alias table, ids, store half, defect FIFO, haze FIFO (bit 4 to bit 10). 11: ``DISCARDED``, sticky, an object gave no record because of ``DISCARD`` (release 1.3)
   * - 0x104
     - ``SETS``
     - r, core
     - 0x0
     - 31:0: sets taken since the last clear sweep ended, frozen at the first loss
   * - 0x108 .. 0x120
     - ``OVF_RUNFIFO``, ``OVF_WINDOW``, ``OVF_ALIAS``, ``OVF_IDS``, ``OVF_STORE``, ``OVF_DFCT``, ``OVF_HAZE``
     - r, core
     - 0x0
     - 15:0: events of each overflow kind, saturating at 65535
   * - 0x140
     - ``BIST_CTRL``
     - w, core
     - 
     - 0: ``START``, writing 1 starts the memory self-test. 12:4: ``INJECT_ADDR``, first address of the fail injection. 25:16: ``INJECT``, bit 16 + n injects fails into macro n (release 1.5). Reads 0
   * - 0x144
     - ``BIST_STATUS``
     - r, core
     - 0x0
     - 0: ``BUSY``. 1: ``DONE``. 2: ``FAIL``, a macro failed. 25:16: bit 16 + n, macro n failed (release 1.5)
   * - 0x180 + 8n
     - ``BIST_MASK0`` .. ``BIST_MASK9``
     - r, core
     - 0x0
     - 31:0: failing-bit mask of macro n, the OR of every miscompare of the last test (release 1.5)
   * - 0x184 + 8n
     - ``BIST_ADDR0`` .. ``BIST_ADDR9``
     - r, core
     - 0x0
     - 8:0: address of the first failing read of macro n, 0 when its mask is 0 (release 1.5)
   * - 0x800 .. 0xFFC
     - ``TABLE[0..511]``
     - rw, core
     - none
     - response table word: 31:28 type, 27 ``DISCARD`` (release 1.3), an object classified by this word gives no record, 15:0 coefficient, 26:16 unused; all 32 bits read back as written

Releases 1.0 to 1.4 have no memory self-test: there 0x140, 0x144 and 0x180 .. 0x1CC are unmapped. The addresses 0x148 .. 0x17C and 0x1D0 .. 0x7FC are unmapped in every release.

Release 1.0 has no ``MINRES`` registers: there 0x030 .. 0x03C read as 0 and ignore writes, and the flag rule is that of ``MINRESn`` at 0. Addresses 0x024 .. 0x02C are unmapped in both releases. Releases 1.0 to 1.2 have no ``DISCARD`` and no ``DISCARDED``. There bit 27 of a table word is stored and read back with no effect, and ``STATUS`` bit 11 reads 0.

Registers marked core are held in the clk_core domain and reached through the crossing. A read of a status register copies that one register in the core at one clock edge and returns the copy, so a 32-bit counter is always read whole. An event in the cycle of the copy may or may not be counted in it. A set presented at edge k and taken is counted in ``SETS`` in every copy made at edge k + 3 or later. A record dropped at a full output FIFO is counted in every copy made from the second edge after the edge at which it would have entered the FIFO (a record that enters an empty FIFO at edge j is presented at the port from edge j on). ``SETS``, the overflow counters, ``LOSS`` and the sticky flags are cleared by a core reset and at the start of every clear sweep, and an overflow in the cycle that a sweep starts is not recorded. ``SWEEP_DONE`` is cleared when a sweep starts and set when it ends. ``LEARN`` is set while the learning track runs and ``ACTIVE`` while sets are taken. ``LOSS`` is set by the first overflow event of any kind. ``DISCARDED`` is set by the first discarded object and cleared with the sticky flags, and a discard in the cycle that a clear sweep starts is not recorded. It is not an overflow flag and does not set ``LOSS``. A discard is recorded in the cycle that the classifier captures the object's table word (C5), two clk_core cycles before the cycle in which a drop of the same object at C6 would be counted. Around a sweep start, a discard can therefore be missed while the drop of an earlier object is counted after the start.

A table access holds ``apb_pready`` low until the core has performed it. The table has one port, shared with the classifier, and the classifier goes first: the access takes the first cycle in which the classifier does not read, and the order is decided by that cycle. A record classified in the same cycle as a table write, or earlier, uses the old word, and any later record the new one. The host is expected to load the table while no object closes, for example with ``ENABLE`` low.

Configuration
-------------

The configuration registers (0x000 .. 0x01C and, in release 1.1, ``MINRES0`` .. ``MINRES3``) live in the APB domain. Whenever one of them is written, and once after each reset of either domain ends, the whole configuration is sent to the core as one word by a request and acknowledge handshake. It becomes active at the next strobe set, as above. The value that APB reads back is therefore always the value that the core runs, from the strobe set after the transfer. ``CLEAR`` is sent once, and reads 0 once sent. The core keeps a received clear until the next strobe set applies it, so a later configuration word without it does not cancel it. A clear sweep leaves the open objects as they are. They close at the boundaries that follow, since the learning track makes no runs.

Memory self-test
----------------

From release 1.5 the block tests its ten SRAM macros at speed on clk_core, by March C- with two data backgrounds, started and read over APB. The test goes through each macro's test pins, so the function's address and data paths into the macro are not part of it. Its status and results are core registers. The macros are numbered as follows.

.. list-table::
   :header-rows: 1

   * - n
     - macro
     - words tested
     - ports used
   * - 0 .. 3
     - profile of channel 0 .. 3, two-port 512x32
     - 0 .. 511
     - reads on port A, writes on port B
   * - 4
     - run store, two-port 512x32
     - 0 .. 511
     - reads on port A, writes on port B
   * - 5 .. 8
     - object slice 0 .. 3, two-port 256x32
     - 0 .. 255
     - reads on port A, writes on port B
   * - 9
     - response table, single-port 512x32
     - 0 .. 511
     - its one port

A ``BIST_CTRL`` write is performed like a table write: ``apb_pready`` stays low until the core has decided it. A write with ``START`` at 1 is accepted when, at the clk_core edge at which the core decides it, the core is idle (the clear sweep is done, processing is stopped and no test runs) and the defect and haze FIFOs are both empty. Otherwise it ends with ``apb_pslverr`` high and has no effect, and the results of the last test are kept. A write with ``START`` at 0 has no effect and ends as a status access does, with ``apb_pslverr`` low unless the core is in reset. The host therefore clears ``ENABLE``, waits for the strobe set that stops processing, and lets both ports drain before it starts a test.

When a start is accepted, the core empties the run FIFO, the open runs and objects and every record that has not reached an output FIFO, and none of them gives a record. It clears ``SETS``, the overflow counters, ``LOSS`` and the sticky flags as a sweep start does, and ``SWEEP_DONE``. It clears ``DONE``, the fail flags and every mask and first address, takes ``INJECT_ADDR`` and ``INJECT``, and sets ``BUSY``. ``LEARN`` and ``ACTIVE`` read 0 during the test.

The test is March C- over every word of each macro, first with the solid background and then with the checkerboard. Each background runs six elements in this order, where w0 writes the background word B(a) of address a, w1 writes its inverse, r0 reads and expects B(a) and r1 expects its inverse:

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations at each address
   * - M0
     - ascending
     - w0
   * - M1
     - ascending
     - r0, w1
   * - M2
     - ascending
     - r1, w0
   * - M3
     - descending
     - r0, w1
   * - M4
     - descending
     - r1, w0
   * - M5
     - ascending
     - r0

B(a) is 0x0000_0000 in the solid background. In the checkerboard it is 0x5555_5555 at even addresses and 0xAAAA_AAAA at odd ones. Addresses run from 0 to 511 for every macro, one operation a cycle, and all ten macros take the same operation in the same cycle, so a two-port macro never sees a read and a write in one cycle. The object slices take no operation at addresses 256 to 511. Writes use a bit mask of all ones. The test has 10,240 operations.

Every read is compared with its expected word. The miscompare is the read word XOR the expected word. Each macro keeps a failing-bit mask, the OR of every miscompare of the test, and the address of its first read with a miscompare. Its fail flag is set when its mask is not 0, and ``FAIL`` is the OR of the ten flags. Fail injection checks the comparison logic on good silicon. At every read of element M5 (in both backgrounds) at an address at or above ``INJECT_ADDR``, each macro selected in ``INJECT`` expects the word with bit (address mod 32) inverted. Where 32 addresses or more are tested from ``INJECT_ADDR`` on, a good macro then reads a mask of all ones and a first address of ``INJECT_ADDR``. Two tests with ``INJECT_ADDR`` at 0x155 and 0x0AA (at 0x0AA and 0x055 for the object slices, which test only 256 words) show every mask bit and every address bit of the results in both states.

When the last comparison has been made and the macros are back on their functional pins, ``BUSY`` clears and ``DONE`` sets at one clock edge. The core then runs the clear sweep and idles until a strobe set, as after a core reset, and the first track processed after it is the learning track. The configuration is not sent again. ``DONE``, ``FAIL``, the fail flags, the masks and the first addresses keep their values until the next accepted start or a core reset. The test leaves test patterns in every macro, so the host must reload the response table before it enables processing.

While the test runs, no set is taken (strobe sets are ignored), ``dfct_valid`` and ``haze_valid`` stay low, and table accesses end with ``apb_pslverr`` high, read data 0 and no effect. Status accesses, the self-test registers included, work. While the test runs, the fail flags, masks and first addresses show the miscompares found so far. A configuration write completes on APB and is sent to the core, which keeps it and applies it at the first strobe set after the clear sweep that follows the test. A ``START`` write ends with ``apb_pslverr`` high. A table access that starts after ``BUSY`` has been read as 0 completes normally.

The test runs from the macros' test pins. Each macro's test enable selects them, and it changes only in a clock cycle in which no access enable of the macro, functional or test, is high, and with none high in the cycle before and the cycle after. Functional accesses of every macro are held off from the cycle before the test enable rises to the cycle after it falls.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_core_n`` low, ``apb_presetn`` high
     - The core stops at once. No set is taken, both valid outputs are low, both output FIFOs, the run FIFO, all open runs and objects and the status counters are emptied. The response table keeps its contents. A table or status access that starts while the core is in reset ends with ``apb_pslverr`` high, read data 0 and no effect. For an access that is waiting when the reset asserts, the outcome is decided on the APB side by what it sees first. If it sees the core's acknowledge first, the access ends normally (``apb_pslverr`` low, a read returns its word) and a table write was performed, although the core may have entered reset during the access. If it sees the core's reset state first, the access ends with ``apb_pslverr`` high and read data 0, and a table write may already have been performed. When both are seen in the same clk_apb cycle, the acknowledge decides. Configuration accesses work. The table is never written by a reset, and a reset never changes any word but the one that a waiting write addresses (the macro enables are reset only at a clock edge, and the table's address and data registers have no reset). The host reloads the table after a core reset, since a table write that ended with ``apb_pslverr`` may or may not have been performed.
   * - ``rst_core_n`` released
     - The core runs a clear sweep, and the APB side sends the whole configuration again, so the core runs what APB reads back. Processing starts at the first strobe set after the sweep with ``ENABLE`` set. A status or table access that starts within 8 clk_apb cycles of the release can end with ``apb_pslverr`` high and no effect, or complete normally. Later ones complete normally.
   * - ``apb_presetn`` low, ``rst_core_n`` high
     - The APB registers take their reset values, ``apb_prdata`` is 0 and ``apb_pready`` and ``apb_pslverr`` are low, so no access completes. The core ignores the crossing and runs on with its active configuration. A configuration transfer that was under way delivers either the whole previous word or nothing.
   * - a table write waiting when ``apb_presetn`` asserts
     - The write may or may not be performed. No other entry changes.
   * - ``apb_presetn`` released
     - The APB side sends its reset configuration (``ENABLE`` low) once, which stops processing at the next strobe set. An access that starts in the first cycle after the release waits (``apb_pready`` low) until the APB logic has left reset, then completes normally.

In release 1.3 the two new bits follow the table and the sticky flags through each reset alone:

.. list-table::
   :header-rows: 1

   * - event
     - ``DISCARD``, table word bit 27
     - ``DISCARDED``, ``STATUS`` bit 11
   * - ``rst_core_n`` low, ``apb_presetn`` high
     - Kept with the rest of the word. A write waiting when the reset asserts may or may not be performed.
     - Cleared at once.
   * - ``rst_core_n`` released
     - Kept. A table access that starts in the first clk_apb cycle after the release can end with ``apb_pslverr`` high and no effect, or complete normally, in which case a read returns bit 27 as last written.
     - 0 until an object is discarded after the clear sweep. A ``STATUS`` read that starts in the first clk_apb cycle after the release can end with ``apb_pslverr`` high and read data 0, or complete normally with bit 11 at 0.
   * - ``apb_presetn`` low, ``rst_core_n`` high
     - Kept. A write waiting when the reset asserts may or may not be performed.
     - Kept, and still set by a discard, since the core runs on.
   * - ``apb_presetn`` released
     - Kept. A table access that starts in the first cycle after the release waits until the APB logic has left reset, then completes normally, and a read returns bit 27 as last written.
     - Kept, since the reset configuration does not request a clear. A ``STATUS`` read that starts in the first cycle after the release waits, then returns bit 11 as the core holds it.

In release 1.5 each reset alone acts on the memory self-test as follows.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_core_n`` low during the test, ``apb_presetn`` high
     - The test stops. At the first clk_core edge of the macro reset (two edges after the pin) every access enable of every macro is low, and from the next edge on every test enable is low, so the macros are back on their functional pins with no access under way. Accesses to core registers end with ``apb_pslverr`` high as above. The table and every other macro hold test patterns or partial ones.
   * - ``rst_core_n`` released
     - ``BIST_STATUS``, the masks and the first addresses read 0. The core runs its clear sweep as after any core reset. An access that starts in the first clk_apb cycle after the release can end with ``apb_pslverr`` high and read data 0, or complete normally, in which case ``BIST_STATUS`` reads 0.
   * - ``apb_presetn`` low during the test, ``rst_core_n`` high
     - The test runs on to its end and its results are kept. A ``START`` write waiting when the reset asserts may or may not start a test.
   * - ``apb_presetn`` released
     - The APB side sends its reset configuration once, which the core applies at the first strobe set after the clear sweep that follows the test. An access that starts in the first cycle after the release waits until the APB logic has left reset, then completes normally, and a ``BIST_STATUS`` read returns ``BUSY`` while the test runs, and ``DONE`` with the results after it.
   * - end of the test
     - A ``BIST_STATUS`` read that the core copies at the edge at which ``BUSY`` clears, or later, returns ``DONE`` at 1 and ``BUSY`` at 0. One copied earlier during the test returns ``BUSY`` at 1 and ``DONE`` at 0.

Order of requests that meet
---------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - profile read of a bin whose write-back is still in flight
     - The newest state of the bin is used, as if the write had been performed first.
   * - run store halves at the track swap
     - The halves swap when the grouper reaches the track boundary in its run queue. Runs queued before the boundary are compared and stored in the old halves, and runs after it in the new ones.
   * - object read against writes in flight
     - The newest value of the object is used, including the writes of the three operations before it.
   * - APB table access against a classifier read
     - The classifier goes first, as above.
   * - status copy against a counter update
     - The order is free within the cycle of the copy.
   * - configuration transfer against the track strobe
     - A configuration received before the strobe set enters the input register is active for that set. Otherwise it waits for the next strobe set.
   * - two configuration writes in quick succession
     - The core can take the first alone and the last one later, but it always ends on the last value written.
   * - ``START`` against a table access
     - APB performs one access at a time, so they take the order of the bus. A table access completed before the start was performed before it. One that starts later ends with ``apb_pslverr`` high until ``BUSY`` reads 0.
   * - ``START`` against a configuration transfer
     - A configuration received before or during the test is kept and becomes active at the first strobe set after the clear sweep that follows the test, as is a received ``CLEAR``, which then starts another sweep.
   * - ``START`` against a strobe set
     - Decided at the clk_core edge at which the core decides the start. A strobe set before that edge that started processing or a clear sweep refuses the start. A strobe set at that edge or later is ignored, and the start is accepted if the rest of its rule holds.
   * - ``START`` against a record reaching an output FIFO
     - A record in an output FIFO at the edge of the decision refuses the start. A record on its way to a FIFO at that edge is emptied by the start and never appears.
