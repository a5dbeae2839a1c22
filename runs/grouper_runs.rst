Grouper runs: object numbers and window rate
============================================

Two grouper rules changed. An object number closed or folded at a track boundary can be taken again in the track after it. New objects take first the numbers that were free at the boundary, then those folded there and then those closed there, each kind lowest first, which is the order in which the grouper issues the folds and closes. A run that needs such a number waits for its fold or close, and a run is dropped for want of a number only when none is free and none is left to be freed at that boundary. The second rule is the window's rate: runs that each meet exactly ``GROUP_WINDOW`` runs of the track before, at the densest spacing that such runs allow, are grouped as fast as they end, at every window from 2 to 8, and a window overflow is still counted and grouped with the leading entries.

The model follows the first rule. At each boundary it lists the numbers then free, the children folded there and the roots closed there, and hands them out in that order. An alias entry of a folded child stays in the table until the next boundary, as in the RTL, so it still takes a place, but it no longer resolves the child's number, which a new object may hold by then.

Runs
----

Every run starts with a learning track of 32 sets in each bin over a steady background with noise of +-8, with ``K0`` .. ``K3`` at 0, ``MINRES0`` .. ``MINRES3`` at 100 and every table word loaded with ``DISCARD`` clear. Objects stand 4,000 to 4,300 above the background. Each run scores every defect and haze record, ``STATUS``, ``SETS`` and the overflow counters against the model, as the other runs do, and checks the count of defect records, that no loss occurred and that every overflow counter reads 0. A scenario check holds the model's numbers for the records of each close to those the part is built for, so the order of the records tests the numbers. These runs copy the input pins every nanosecond in place of every 0.25 ns, because the copies take most of the simulator's time and the runs change no input near a clock edge.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - windows run
   * - ``numbers``
     - Tracks of 1,024 sets, 64 counts apart. 200 one-set objects at every fifth set, a track without runs, then 100 one-set objects in the next track, from set 401 and in a second pass from set 1, while the 200 closes are still being issued: 300 records with numbers 0 to 43 before 200 to 255 in the last close, and at most 200 numbers in use. Then eight pairs merge, and fold at the boundary where the single objects of the track between close: with 100 closes, 200 new objects take 140 free numbers, the eight children and 52 closed numbers (308 records); with 232 closes, 250 new objects from set 1 take 8 free numbers, the children and every closed number while the drain issues them, and the last two are dropped (``OVF_IDS`` 2, 488 records).
     - 2 (also an extra bench of sign-off) and 8
   * - ``window_pairs``
     - Tracks of 4,096 sets, one position a set. One run over sets 10 to 214 in the fourth track, then six tracks of 101 one-set runs at every second set, alternately from set 10 and from set 11, each meeting two runs of the track before. One record, no merge, no window overflow.
     - 2 (also an extra bench of sign-off) and 8
   * - ``window_full``
     - As ``window_pairs``, with runs of 2W - 3 sets, 2W - 2 apart, between tracks of one-set runs at every second set, so that each long run meets exactly W one-set runs (W the window, 105 long runs, 36 at a window of 8 so that a track fits a store half). Then groups of W + 1 one-set runs, each met by one run of the next track, for up to eight window overflows at the same spacing.
     - 3 and 8

``make grouper-bench`` builds the bench from a copy of the package for each window, and the runs take 7 to 10 s each in Verilator. A read of the counters forked at the start of the seventh track is printed as a note, for the record of a block that loses runs.

Results
-------

The RTL before the change is 52c97c2. The grouper changed in two steps: 40e510b frees a number when its close or fold is issued, and fcec0dd reads stored runs up to four ahead of the window into a queue. c810302 differs from fcec0dd in comments alone, and every grouper run, the twelve runs and the six faults were run again on it with the same results.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - 52c97c2
     - 40e510b
     - fcec0dd
   * - ``numbers``
     - 2, 8
     - fails: ``OVF_IDS`` 44, ``STATUS`` 0x08D, 256 of 300 records in each of the first two parts
     - passes
     - passes
   * - ``window_pairs``
     - 2
     - fails: ``OVF_RUNFIFO`` 38 and ``STATUS`` 0x01D at the seventh track, 129 at the end, 3 records for the one object
     - fails, as on the trunk
     - passes
   * - ``window_pairs``
     - 8
     - passes
     - passes
     - passes
   * - ``window_full``
     - 3
     - fails: ``OVF_RUNFIFO`` 6 and ``STATUS`` 0x01D at the seventh track, 18 at the end, 15 records for the one object
     - fails, as on the trunk
     - passes
   * - ``window_full``
     - 8
     - passes
     - passes
     - passes

::

    NOTE [numbers] numbers, second objects from set 401, start of their track: STATUS 0x005, SETS 20520, overflows 0 0 0 0 0 0 0
    ERROR [numbers] numbers, second objects from set 401: 256 defect records, 300 expected
    ERROR [numbers] status at numbers, second objects from set 401:model: counter 0x114 is 44, expected 0; STATUS is 0x08d, expected 0x005; SETS is 21003, expected 23552;
    NOTE [window_pairs] window pairs, start of the seventh track: STATUS 0x01d, SETS 32851, overflows 38 0 0 0 0 0 0
    NOTE [window_full] window of 3, start of the seventh track: STATUS 0x01d, SETS 33112, overflows 6 0 0 0 0 0 0

With ``+max_errors=100000`` the trunk's RTL drops 44 runs in each of the first two parts of ``numbers``, 60 in the first fold part and 242 in the second, where two are due. On fcec0dd, ``window_full`` also passes at windows 2, 4, 5, 6 and 7, built by hand from package copies, and at every window the seventh track starts with no overflow. The run counts of ``window_pairs`` (101) and ``window_full`` (105) are those at which the trunk's RTL reads 38 and 6 at the seventh track.

The twelve runs of the design file pass on fcec0dd with the changed model (``tests/run_bench.sh``, 5 to 30 s each). The run ``ids`` passes only with its part of 256 objects brought to the changed rule: the continuation of the 257th run now takes number 0, which the first close of its boundary frees, so the part gives 257 records and one number overflow where it gave 256 and two. On the trunk's RTL that part fails, and so does the child rotation in ``ids``, whose records change order.

Other checks on fcec0dd
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - ``make table-reset``, ``make bench-1-4-copies``, ``make prove-grouper``
     - pass
     -
   * - ``make bench-1-4``
     - ``ids`` fails, the other eleven pass
     - The model of release 1.4 keeps the earlier number rule. It expects two number overflows and the child rotation's old order, and the RTL gives one overflow and the new order. This follows from the change.
   * - ``make reset-compare``
     - fails: 136 registers are new and not listed
     - The changed grouper adds ``u_group.offer`` (2 bits) and ``u_group.free_closed`` with a reset, the queue ``u_group.ahead_valid`` (4 bits) with a reset and ``u_group.ahead_word`` (128 bits) without one, and ``u_group.outstanding`` gains a bit. The list of new registers in ``scripts/census.mk`` must name them. This follows from the change, and no reset was gained or lost.

Faults
------

The self-test (``make grouper-bench-selftest``) applies each patch to a copy of the changed grouper, builds at the window named and must see the run fail on the message named. All six are caught.

.. list-table::
   :header-rows: 1

   * - fault
     - window, run
     - caught by
   * - ``grouper_numbers_next_boundary``: no number folded or closed at the last boundary is offered
     - 2, ``numbers``
     - record 200 out of order
   * - ``grouper_drop_while_draining``: a run finding no number on offer is dropped at once
     - 2, ``numbers``
     - record 200 out of order
   * - ``grouper_closed_before_folded``: closed numbers offered before folded ones
     - 2, ``numbers``
     - record 909, in the first fold part
   * - ``grouper_window_read_one_ahead``: the store read at most one run ahead of a full window
     - 2, ``window_pairs``
     - ``OVF_RUNFIFO`` 177
   * - ``grouper_window_two_ahead``: a queue of two words in place of four
     - 3, ``window_full``
     - an unexpected record, ``OVF_RUNFIFO`` 6 at the seventh track
   * - ``grouper_window_overflow_held``: an overflow counted in every cycle that the run waits
     - 3, ``window_full``
     - ``OVF_WINDOW`` 246

Two more candidates changed no result of any grouper run and were dropped: a run compared in the cycle that loads a word no longer seeing the word after it, and an overflow judged without the entry placed in that cycle. The first costs a cycle only in cycles that the rate does not need at these densities, and the second needs the window's last entry to arrive with the run that overflows it.

Mutants and coverage
--------------------

The sign-off check on fcec0dd with ``numbers`` and ``window_pairs`` as an extra bench (run ``mutants-fcec0dd``) passed. Lines are covered at 99.9% and branches at 99.6%, and nothing in the grouper is left uncovered. The mutants caught were 29 of 30 in the whole draw and 19 of 20 in control logic. On 40e510b, with ``numbers`` alone as the extra bench, they were 29 of 30 and 20 of 20, with every grouper mutant caught.

::

    note: survivor 21 (all): rtl/hds_channel.sv:347: 'leave3 || ctl.sweep_write' stuck at 1, in the logic of u_ch3.wr_en
    note: survivor 99 (control): rtl/hds_grouper.sv:322: '!ahead_over[0]' stuck at 0 in 'load && !ahead_over[0]', in the logic of u_group.overflow

Survivor 21 is the channel's extra write of release 1.4, which ``make prove-profile-write`` proves harmless. Survivor 99 counts a window overflow when the word loaded in the same cycle lies beyond the run and the word after it meets the run. That needs the words of one store half out of position order, which the grouper's comment puts down to a lost boundary. A boundary is lost only when it finds all 16 entries of the run FIFO in use, and a run enters only while fewer than 15 are, so the 16th entry is always the boundary of the strobe before. No run of the track between the two strobes has entered, and the half that the lost boundary joins holds the runs of one track alone, in order. The mutant's term is therefore never reached and no test at the ports can catch it. This was found by reading the run builder and the grouper and was not proved.

What failed or went unchecked
-----------------------------

- On the trunk's RTL, the changed model fails ``ids`` in the design file's bench, so sign-off's bench fails until the changed grouper joins the trunk. The fault patches apply only to the changed grouper.
- ``make bench-1-4`` and ``make reset-compare`` fail on fcec0dd, as described above.
- The limit of 200 numbers in use is checked on the model, since the block does not show it.
- The window rate was run at windows 2, 3 and 8 by ``make grouper-bench``, and at 4 to 7 once by hand. The extra bench of sign-off runs at the package's window of 2 only, and ``window_full`` is not in it.
- No test reaches a lost boundary with runs on both sides, and survivor 99 rests on the reading above.
- The run builder's cuts, which can end runs faster than every second set, were not combined with a full window.
