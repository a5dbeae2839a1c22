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
