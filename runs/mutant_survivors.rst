Mutant survivors
================

The mutant check of commit 63e4910 (CI on a clean clone) caught 29 of 30 mutants in the whole draw and 18 of 20 in control logic. Both bars were met, and each of the three survivors was then examined.

::

    note: survivor 29 (all): rtl/hds_obj_slice.sv:78: u_obj3.s0_id[1] inverted (Yosys's $dff, pin Q, bit 1 of 8)
    note: survivor 99 (control): rtl/hds_grouper.sv:448: u_group.boundary stuck at 0 as the condition of 'obj_step[i] <= ...', in the logic of u_group.obj_child
    note: survivor 110 (control): rtl/hds_cdc.sv:313: '&ovf_count[i]' stuck at 0, in the logic of u_cdc.ovf_count

Survivor 110 removes the saturation of the haze overflow counter (the mutated reduction is bit range 111:96 of the counter vector, the seventh kind). No run dropped more than a few dozen records, so the counter never came near 65,535. The backpressure run now holds the haze stream for 129 whole turns, with a new bin at every set, so that 66,039 records are dropped, and then reads every status counter against the model. The bench's own count of dropped records was made to saturate as the interface states. The mutant check on commit e428c21 (``signoff run --only lock,design,bench,coverage,mutants``) caught survivor 110 in the backpressure run, which now takes 7.9 s instead of 1.2 s. The whole bench took 35 s including its build.

Survivors 29 and 99 were examined by reading the RTL. No test can catch either, for these reasons:

- Survivor 29 inverts one bit of the object number at the first stage of slice 3. Every later use of the number in that slice comes from this register: the macro's read address, the three forwarding compares (through ``s1_id``, ``s2_id``, ``fwd_id`` and ``w2_id``) and the macro's write address. The number leaves the slice nowhere, and the macro is never read before an object's first write. The mutant therefore only moves slice 3's records to other words of its own macro.
- Survivor 99 lets a run operation or a merge change ``obj_child`` in a boundary cycle. A boundary needs ``old_valid`` low. A run operation (``issue``) needs ``first`` or ``merging``, and a merge needs ``merging``. From reset on, ``merging`` implies ``group_valid``, and ``group_valid`` implies ``old_valid``, since a run stays in the compare slot until its group stage is done, and a run only advances from a valid slot. The two never meet, so the boundary term in that condition changes nothing.

The claim for survivor 99 was then proved. ``make prove-grouper`` binds the assertion that ``boundary`` never meets ``issue`` or ``merge`` into the grouper alone, with every input free after a reset in the first cycle and the run store's read data free, and proves it by property-directed reachability in 14 s. Its self-test applies a fault that lets the boundary fire with a run in the compare slot, and the proof then fails with a counterexample three cycles long. Both joined CI.

.. list-table::
   :header-rows: 1

   * - run
     - all mutants caught
     - control mutants caught
     - survivors
   * - CI, commit 63e4910
     - 29 of 30
     - 18 of 20
     - 29, 99, 110
   * - mutant check, commit e428c21
     - 29 of 30
     - 19 of 20
     - 29, 99

The claim for survivor 29 was then proved. ``make prove-object-id`` builds the mutant from a copy of the RTL (``tests/formal/object_id_mutant.patch``, bit 1 of ``s0_id`` inverted at the register output) and compares it with the original slice in a miter, with every input free at every cycle, no reset assumed, and each slice holding its own model of the record macro with contents (``tests/formal/RM_IHPSG13_2P_256x32_c2_bm_bist.sv``; a read that meets a write of the same word returns a free value, which covers the kit's model and the bench's). Power-up contents are unknown, so the mutant starts in the state that corresponds to the original's: object numbers with bit 1 inverted, and word a at a ^ 2. k-induction of depth 2 (smtbmc with Yices) proves the outputs equal, together with that relation on every register and macro word, in 664 s. The result is that both slices have the same set of possible output sequences. It does not rest on the macro never being read before an object's first write, and does not prove that claim either. Its self-test inverts the bit at the read address alone (``tests/faults/object_id_read_address.patch``). The proof then fails at step 1, and a bounded check of the outputs alone finds them different at step 4. Both targets joined CI. PDR did not close in 15 minutes, and neither did induction with the macros as arrays of the solver; the time goes into the relation between two 256-word memories whose words are swapped.

Mutant 91 of release 1.2 holds the access result gate open (``acc_finish`` stuck at 1 in the gate's enable). Sign-off sets it aside by its own rule, without proof, and the table reset sweep did not catch it. ``make prove-result-gate`` now proves that it changes no APB reply. The mutant is built from a copy of the crossing (``tests/formal/result_gate_mutant.patch``) and compared in two miters, with both clocks as free inputs of one formal step, both resets asserted at the first step and free after it, every other input free, and ``scan_en`` low. The first compares the crossings alone: ``acc_done`` and ``cfg_clear_sent`` at every step, ``acc_err`` and ``acc_rdata`` in the steps with ``acc_done``. The second puts the register block in front of each crossing, as the top connects them, and compares ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` at every step. Both close by k-induction of depth 4 (smtbmc with Yices) in 37 s together, and a cover of each shows a read with data after 22 steps. The mutant's ``acc_err`` does differ from the original's between accesses, from step 2, which the register block never takes. Its self-test removes ``acc_finish`` from the gate's enable (``tests/faults/result_gate_finish_dropped.patch``). Induction stays undecided on that copy, and PDR then finds a changed ``acc_err`` at step 14 and a changed ``apb_pslverr`` at step 16. Both targets run in CI and in ``make signoff``. PDR on the true mutant did not close in 600 s, so the proof rests on induction alone, and it covers the crossing of release 1.2. The crossing of release 1.3 differs only in ``STATUS`` bit 11, and the proof was not run on it.

Release 1.4
-----------

The mutant check on the RTL of release 1.4 (``signoff run signoff/hds_top_150.toml --only lock,design,bench,coverage,mutants``) met both bars and left one survivor:

::

    survivor 18 (all): rtl/hds_channel.sv:312: 'leave3 || ctl.sweep_write' stuck at 1, in the logic of u_ch3.wr_en

Outside a macro reset the mutant writes the word of the first write register (``wr_addr``, ``wr_data``) at every edge. These registers change only with a write-back or a sweep word, and the original then writes them at the next edge, because ``mac_rst_n`` is low only while the core reset is (both synchronizers release at the same edge). The extra writes therefore rewrite the word that the macro already holds. A read of that bin at the same edge meets the write and returns a corrupted word, but the bin then equals ``w2_addr`` one cycle later, so the profile stage takes ``w3_data`` and never the captured word. After the first reset the mutant also writes the registers' power-up word to their power-up address, which the original does not. No set is taken until the clear sweep has written every word, so that word is never read by a taken set. The analysis that came with the survivor mentioned a pending write dropped by a core reset. With the top's resets no write is dropped (a leave or sweep word needs the core out of reset, and then ``mac_rst_n`` is high), so this case does not arise.

One output of the channel does change. After a read that met an extra write, a cycle with ``smp_valid`` low leaves the macro output holding the corrupted word, and a later untaken cycle can select the captured word into the profile stage, so ``pres`` and ``above`` differ in cycles without a taken set. The run builder takes ``above`` only with ``flag``, which needs ``take4``, and uses ``pres`` only at a flagged set, so no output of ``hds_top`` changes and no test of the top can catch the mutant. This was found by reading the RTL and was not run as a directed test.

``make prove-profile-write`` proves the claim. The miter holds channel 3 and a copy built with ``tests/formal/profile_write_mutant.patch``, with ``smp_bin`` taken from ``smp_angle`` as in the top. Both channels are driven by the run builder and by the top's two reset synchronizers from one free ``rst_core_n``, which is low at the first step. Every other input is free, including the configuration word and its strobe. The copies start as one chip, with equal registers and words of no defined value. The proof compares:

.. list-table::
   :header-rows: 1

   * - output
     - compared
   * - ``flag``, ``leave_est``
     - at every step
   * - ``above``, ``pres``
     - in every cycle with ``take4``
   * - macro words
     - at every step, except the power-up address until the original writes it

Two abstractions were made, and both over-approximate:

- Each macro (``tests/formal/RM_IHPSG13_2P_512x32_one_word.sv``) keeps one word exactly, at an address that is free at the first step and held after it, equal in both copies. A read of another address returns free data, which the miter assumes equal in both copies except at the power-up address while it is unwritten. A read that meets a write of the same word returns free data, independently in each copy. Because the watched address can be any, the word relation proved there holds at every address, and the equal reads elsewhere assume exactly that relation at the step of the read. The model in ``tests/formal/RM_IHPSG13_2P_512x32_c2_bm_bist.sv`` has no contents, so it could not relate the two macros. With both macros in full, the induction had not finished its second step after 15 minutes.
- The 8 x 16 multiplier of each channel's residual limit is cut into a free value. The miter assumes both values equal when both copies have equal ``k4`` and ``mad4``. Without the cut, the induction did not close in 10 minutes, and with only ``same_flag`` removed it closed in seconds.

The run builder is read from a copy without its concurrent assertion on ``run_pop``, which the reader does not take. The miter ties ``run_pop`` low.

k-induction of depth 4 (smtbmc with Yices) closes in 4 s. Its relation holds every other channel register equal, the mutant's ``wr_en`` high whenever the original's is, the read, capture, profile and operand registers equal for a taken set without a forwarding hit, the write registers' word in the watched word once written, and, while the power-up word may differ, no set taken and the sweep not yet past that address. Two bounded searches (ABC's bmc3, checking from step 515 on) show that the proof is not vacuous. They hold the core reset released after the first step and the sample inputs and configuration strobe still during the sweep. One reaches a taken set above MINRES at step 525, and the other a taken read whose macro output differs between the copies, because it met the mutant's extra write, at step 522.

The self-test (``make prove-profile-write-selftest``) runs the same tasks against a copy in which the sweep words no longer enable the macro write (``tests/faults/profile_sweep_write_dropped.patch``). The induction stays undecided on ``relation_write_enable``, and the bounded search of the outputs alone finds ``same_above`` failing at step 525.

.. list-table::
   :header-rows: 1

   * - run (``make prove-profile-write-selftest``, commit c783ff4)
     - time
     - result
   * - proof, mutant
     - 4 s
     - PASS, k-induction
   * - reach_above, mutant
     - 46 s
     - reached at step 525
   * - reach_rewrite, mutant
     - 47 s
     - reached at step 522
   * - proof, faulty copy
     - 2 s
     - UNKNOWN, failed assertion ``relation_write_enable``
   * - outputs, faulty copy
     - 40 s
     - FAIL, ``same_above`` at step 525

A search that started at step 0 took several minutes to pass the sweep. In one run, a reach target on ``flag`` ran past its 600 s limit at step 526, so the reach targets use ``above`` instead. Both targets were left out of ``ci`` and ``make signoff``, and the mutant check was not run again on this branch. The proof covers channel 3 alone, which the mutant changes. Another fault was not tried, for example a dropped compare of ``wr_addr`` in the forwarding select.
