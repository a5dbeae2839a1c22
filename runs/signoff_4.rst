Sign-off on a new machine
=========================

``make signoff`` ran in a fresh clone of commit 63e4910 on a newly installed machine, with an empty build folder and the same tool versions. It rebuilt the block from synthesis to GDS and the views, ran the own checks on the routed netlist and then the sign-off command (run ``signoff-4``). The whole run took about 32 minutes, of which the sign-off command took 25.

::

    median_insertion_delay_ns 2.238 (at most 3.0)
    skew_ns 0.219 (at most 0.6)
    PASS: clk_core insertion delay and skew
    PASS: hold buffer area
    PASS: skew schedule
    xcheck: 18564 core and 6188 apb cycles checked, 521 apb transfers, 3 defect and 92 haze records
    chain 0: 1246 flops, 2620 bits shifted through, pass
    ...
    PASS  lvs          12 of 12 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 1492 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hds_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equalled that of signoff-2 and signoff-3: synthesis gave 37,935 cells, placement 45,778 cells with a WNS of +0.770 ns, and the sign-off figures (setup +0.436 ns in shift and +1.115 ns in func, hold +0.084 ns, cell area 940,716 um2, power 61.7 mW) were those recorded in ``signoff.csv``, so the check ``record`` passed. The flow therefore repeats exactly from the committed files, with the thread counts pinned.

The kit's extra DRC rules were again not run (``[decks] extra_rules = false``), and the density rules were not run either.

The same ``make signoff`` on a clean clone of commit bdc10f3, whose bench holds the haze stream long enough to saturate its overflow counter (run ``signoff-5``), ended alike: SIGNOFF PASS with 30 checks passed, the same layout figures, and the bench at 23 s of simulation in all (15.6 s before). The mutant check caught 29 of 30 mutants and 19 of 20 in control logic, against 18 of 20 in signoff-4.

The sign-off command was then run once more on the same build with ``--release`` (run ``release-1``), which applies the release bars and allows nothing open. It ended in SIGNOFF PASS with 30 checks passed. Its DRC note reads ``the kit's extra rules were not run: this is a release of over 10,000 cells``.

After the four-state reset check was extended to netlists, ``make signoff`` on a clean clone of commit dcb3ace (run ``signoff-6``) ran it on the routed netlist as well. It passed with the same counts as on the RTL (18,564 core and 6,188 APB cycles, 3 defect and 92 haze records), and its self-test, the routed netlist with the ``dfct_valid`` register held without reset, failed as it must. The sign-off command again ended in SIGNOFF PASS with 30 checks passed and the recorded figures.
