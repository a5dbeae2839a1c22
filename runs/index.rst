Runs
====

Every figure is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty in ``func`` mode, unless the column says otherwise. Hold is the worst of the slow and fast corners. The shift columns give the same figures in ``shift`` mode. The flow times that mode from commit 3d540ac on, and sign-off reports its setup slack alone, because its hold slack is the worst of both modes. Setup and hold before routing come from placement or global-route estimates, and from extracted parasitics after it. DRC counts are the router's own checker, except where the sign-off run gives the deck's count.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - setup WNS ns
     - TNS ns
     - hold WNS ns
     - shift setup WNS ns
     - shift hold WNS ns
     - overflow
     - DRC
     - cell area um2
     - cells
     - record
   * - place-w4
     - RTL before 0253f6e, GROUP_WINDOW 4
     - placement
     - 0.000
     - 0
     -
     -
     -
     - 958,684
     - 
     - 
     - 53,725
     - :doc:`group_window`
   * - place-w2
     - 0253f6e
     - placement
     - -0.506 before repair, +0.632 after
     - -6.448, 0
     -
     -
     -
     - 948,636
     - 
     - 
     - 52,996
     - :doc:`placement_repair`
   * - pass-w4
     - RTL before 0253f6e, GROUP_WINDOW 4
     - GDS
     - +0.272
     - 0
     - +0.077
     - 
     - 
     - 0
     - 0
     - 988,206
     - 55,670
     -
   * - place-gated
     - 890a22a
     - placement
     - +0.186 before repair, +0.770 after
     - 0
     -
     -
     -
     - 891,941
     - 
     - 
     - 45,778
     - :doc:`clock_gating`
   * - pass-1
     - 890a22a with the back-end scripts of e4c3e98
     - GDS and sign-off (stopped in the extra DRC rules)
     - +1.076
     - 0
     - +0.064
     - 
     - 
     - 0
     - 0
     - 940,716
     - 49,443
     - :doc:`first_full_pass`
   * - signoff-2
     - dd4727c, clean checkout
     - sign-off
     - +1.115
     - 0
     - +0.084
     - +0.436
     - 
     - 0
     - 0
     - 940,716
     - 49,443
     - :doc:`signoff_2`
   * - signoff-3
     - dd4727c, clean checkout, with ``--record``
     - sign-off, PASS
     - +1.115
     - 0
     - +0.084
     - +0.436
     - 
     - 0
     - 0
     - 940,716
     - 49,443
     - :doc:`signoff_2`
   * - signoff-4
     - 63e4910, clean checkout on a newly installed machine
     - sign-off, PASS (``record`` passed against signoff-3)
     - +1.115
     - 0
     - +0.084
     - +0.436
     - 
     - 0
     - 0
     - 940,716
     - 49,443
     - :doc:`signoff_4`
   * - mutants-e428c21
     - e428c21
     - bench, coverage and mutants only
     -
     -
     -
     -
     -
     -
     -
     - :doc:`mutant_survivors`
     - 
     - 
   * - signoff-5
     - bdc10f3, clean checkout
     - sign-off, PASS (``record`` passed against signoff-3)
     - +1.115
     - 0
     - +0.084
     - +0.436
     - 
     - 0
     - 0
     - 940,716
     - 49,443
     - :doc:`signoff_4`
   * - release-1
     - bdc10f3, the layout of signoff-5, with ``--release``
     - sign-off, PASS
     - +1.115
     - 0
     - +0.084
     - +0.436
     - 
     - 0
     - 0
     - 940,716
     - 49,443
     - :doc:`signoff_4`
   * - signoff-6
     - dcb3ace, clean checkout
     - sign-off, PASS (``record`` passed against signoff-3)
     - +1.115
     - 0
     - +0.084
     - +0.436
     - 
     - 0
     - 0
     - 940,716
     - 49,443
     - :doc:`signoff_4`
   * - drc-extra
     - 63e4910, the GDS of signoff-4
     - DRC with the kit's extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     -
     - :doc:`extra_drc`
     - 
     - 
   * - flow-modes
     - 3d540ac, from the placed layout of a989bac
     - GDS (flow only)
     - +1.062
     - 0
     - +0.071
     - +3.208
     - +0.071
     - 0
     - 0
     - 943,639
     - 49,593
     - :doc:`modes_and_trunk`
   * - flow-trunk
     - 4a51c4b, from the placed layout of a989bac
     - GDS (flow only)
     - +0.950
     - 0
     - +0.065
     - +3.160
     - +0.065
     - 0
     - 0
     - 942,737
     - 49,648
     - :doc:`modes_and_trunk`
   * - exceptions-1
     - a989bac, the layout of signoff-6
     - sign-off timing group (PARTIAL, 8 passed); the exceptions report fails on the reset pins
     - +1.115
     - 0
     - +0.084
     - +0.436
     - 
     - 
     - 
     - 
     - 
     - :doc:`exceptions`
   * - exceptions-2
     - 5895c59, the flow of 4a51c4b
     - the exceptions report, PASS in both modes with the reset pins backed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`exceptions`
   * - signoff-7
     - 6691587, clean checkout, with ``--record``
     - sign-off, PASS (figures written to ``signoff.csv``)
     - +1.007
     - 0
     - +0.069
     - +3.066
     - +0.069
     - 0
     - 0
     - 942,737
     - 49,648
     - :doc:`release_1_0`
   * - signoff-8
     - 2d89dc6, clean checkout into an empty build folder
     - sign-off, PASS (``record`` passed against signoff-7)
     - +1.007
     - 0
     - +0.069
     - +3.066
     - +0.069
     - 0
     - 0
     - 942,737
     - 49,648
     - :doc:`release_1_0`
   * - release-2
     - 2d89dc6, the build of signoff-8, with ``--release``
     - sign-off, PASS
     - +1.007
     - 0
     - +0.069
     - +3.066
     - +0.069
     - 0
     - 0
     - 942,737
     - 49,648
     - :doc:`release_1_0`
   * - signoff-9
     - 8bbfe47, clean checkout into an empty build folder, ``--record``, level ``hds_top``
     - sign-off, PASS (figures as signoff-8)
     - +1.007
     - 0
     - +0.069
     - +3.066
     - +0.069
     - 0
     - 0
     - 942,737
     - 49,648
     - :doc:`eco1`
   * - signoff-9
     - the same run, level ``hds_top_eco1`` (ECO 1 on the routed database of 1.0)
     - sign-off, PASS (frozen and goals passed, figures recorded)
     - +0.808
     - 0
     - +0.067
     - +2.381
     - +0.068
     - 0
     - 0
     - 974,418
     - 51,239
     - :doc:`eco1`
   * - release-3
     - bb04cc0, the build of signoff-9, level ``hds_top_eco1``, with ``--release``
     - sign-off, PASS (``lock`` and ``record`` passed)
     - +0.808
     - 0
     - +0.067
     - +2.381
     - +0.068
     - 0
     - 0
     - 974,418
     - 51,239
     - :doc:`eco1`
   * - ci-bb04cc0
     - bb04cc0, ``.ci/run`` on a clean clone with an empty HOME
     - CI, passed in 30 minutes
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - drc-extra-2
     - 6691587, the GDS of signoff-7 (same DEF as signoff-8)
     - DRC with the kit's extra rules, PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`extra_drc`
   * - drc-extra-3
     - the GDS of signoff-9, level ``hds_top_eco1``
     - DRC with the kit's extra rules, PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`extra_drc`
   * - ci-2d89dc6
     - 2d89dc6, clean clone, empty HOME, ``.ci/run``
     - make ci, passed in 20 minutes
     - +0.770 (placement)
     - 0
     - 
     - 
     - 
     - 
     - 
     - 891,941
     - 45,778
     - 
   * - signoff-10
     - b43dc46, clean checkout, no lock folder beside it, levels ``hds_top`` and ``hds_top_eco1``
     - sign-off, PASS on both levels (figures as signoff-8 and signoff-9)
     - +0.808 (1.1)
     - 0
     - +0.068 (1.1)
     - 
     - 
     - 0
     - 0
     - 
     - 51,239 (1.1)
     - 
   * - spare-allow-1
     - a trial build of release 1.2, copy of the configuration that allows ``constant_output`` on ``spare*``, ``--only structure``
     - sign-off, FAIL: the entry matches no finding
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`recovery`
   * - mutant-91-probe
     - release 1.2 RTL with the access result gate's enable held open, ``make table-reset`` sweep
     - not caught
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`recovery`
   * - ci-7ddbf71
     - 7ddbf71, ``.ci/run`` on a clean clone with an empty HOME, alone on the machine
     - CI, passed in 26 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-11
     - c6826c6, clean checkout into an empty build folder, ``--record``, release 1.2
     - sign-off, PASS, 30 checks passed, goals and faults included
     - +1.193
     - 0
     - +0.023
     - +1.917
     - +0.023
     - 0
     - 0
     - 931,417
     - 42,923
     - :doc:`recovery`
   * - release-4
     - c6826c6, the build of signoff-11, ``--release``
     - SIGNOFF PASS by the release bars, 31 checks passed, ``lock`` and ``record`` included, nothing open
     - +1.193
     - 0
     - +0.023
     - +1.917
     - +0.023
     - 0
     - 0
     - 931,417
     - 42,923
     - :doc:`recovery`
   * - drc-extra-4
     - the GDS of signoff-11, release 1.2
     - PASS, 862 rules, no marker (1.8 hours)
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`extra_drc`
   * - eco2-edit-1
     - 8b482c8 and the edit stage of 34d6897, build of release 1.2
     - ECO edit on the routed database of 1.2: 12 spare cells of 4 clusters, 30 nets changed, no cell added; new paths before routing +3.695 setup, +0.084 hold (fast, leaf sinks included)
     - +3.695
     - 
     - +0.084
     - 
     - +0.084
     - 
     - 
     - 931,417
     - 42,923
     - :doc:`eco2`
   * - eco2-equivalence-1
     - 34d6897
     - edited netlist against the patched synthesis: EQUIVALENT, 32,176 compare points, 9,688 registers, 3.4 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - eco2-route-1
     - d4bf84e
     - ECO route: 31 nets rerouted, no cell added, no antenna; flow extraction
     - +1.065
     - 0
     - +0.037
     - +1.955
     - +0.037
     - 0
     - 0
     - 931,417
     - 42,923
     - :doc:`eco2`
   * - eco2-frozen-1
     - d4bf84e, frozen layers Metal1 to Metal4 and Via1 to Via3
     - sign-off frozen FAIL: the key holds the layers it names, and the ECO changes those
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - eco2-frozen-2
     - d4bf84e, frozen layers Metal5 and above
     - sign-off frozen FAIL: Via4 and Metal5 change on six nets; the table then held TopVia1 to TopMetal2
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - eco2-route-trials
     - d4bf84e with four route variants (the layer range of the signal layers, first nets without timing, the layer range before the session, the signal layers during global route alone)
     - 6 to 15 nets still on Metal5, or 4,940 released nets rerouted; none kept
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - eco2-trial-a
     - d4bf84e
     - sign-off --only, 18 checks: PASS (frozen, equiv, rtl, slack, clocks, routing, antenna and the rest)
     - +1.193
     - 0
     - +0.023
     - 
     - 
     - 
     - 0
     - 931,417
     - 42,923
     - :doc:`eco2`
   * - eco2-bench-1
     - daaf919, bench branch
     - sign-off bench FAIL: run discard at its sweep-start check (one cycle allowed, the RTL records a discard two cycles ahead); coverage and mutants stopped, faults 0 of 5; also 13 runs, over the twelve allowed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - eco2-bench-2
     - 0762098
     - sign-off design, bench, coverage, mutants, faults: PASS (lines 100%, branches 99.46%, mutants 30 of 30 and 20 of 20, faults 5 of 5)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - discarded-no-reset
     - 9a4a72b, a scratch copy without the core reset of DISCARDED
     - run discard in the simulator: BENCH PASS, so the reset is not seen at the ports
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - eco2-trial-b
     - e662f39
     - sign-off --only gatesim, power, ir: PASS (gatesim 24 items, power 51.663 mW)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - drc-extra-eco2-trial
     - the ECO GDS of the build at d4bf84e
     - the kit's extra DRC rules: PASS, 862 rules, no marker (6,620 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`extra_drc`
   * - ci-7d8d925
     - 7d8d925, clean clone, empty HOME
     - .ci/run passed in 825 s, three parts at a time, the ECO's function included
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - ci-4d570dd
     - 4d570dd, clean clone, empty HOME, alone on the machine
     - .ci/run passed in 618 s, three parts at a time
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - signoff-12-stop1
     - 7d8d925, clean checkout
     - make signoff stopped by hand during release 1.2's own checks, to take the change-cone check of e2fcbb0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - signoff-12-stop2
     - e2fcbb0, clean checkout
     - make signoff FAIL at prove-result-gate-selftest: pdr ended on a relation assertion, not at an output; 5004ae3 keeps the output comparisons alone in that search
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`eco2`
   * - signoff-12
     - 5004ae3, clean checkout, empty build, --record, releases 1.2 and 1.3
     - SIGNOFF PASS at both levels: hds_top 30 checks, hds_top_eco2 31 checks (frozen, goals and five faults included), none pending; every own check of both levels passed (96 minutes); figures of hds_top_eco2
     - +1.193
     - 0
     - +0.023
     - +1.917
     - +0.023
     - 0
     - 0
     - 931,417
     - 42,923
     - :doc:`eco2`
   * - release-5
     - the build of signoff-12 (checkout at b576650), --release on hds_top_eco2
     - SIGNOFF PASS by the release bars, 32 checks passed, lock and record included, nothing open
     - +1.193
     - 0
     - +0.023
     - +1.917
     - +0.023
     - 0
     - 0
     - 931,417
     - 42,923
     - :doc:`eco2`
   * - drc-extra-5
     - the ECO GDS of signoff-12, release 1.3
     - PASS, 862 rules, no marker (5,927 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`extra_drc`
   * - feasibility-ref
     - 7368b8e, the layout and sign-off parasitics of signoff-12 (release 1.3), the constraints of 2e2d46d as released (``FEASIBILITY_PERIOD=8.333``)
     - timing only, the figures of signoff-12 exactly
     - +1.193
     - 0
     - +0.023
     - +1.917
     - +0.023
     - 
     - 
     - 
     - 
     - :doc:`feasibility_150`
   * - feasibility-1
     - 7368b8e, the layout and sign-off parasitics of signoff-12 (release 1.3), the constraints of 2e2d46d with every 8.333 ns bound at 6.667 ns
     - timing only, 332 endpoints fail setup, by class
     - -0.473
     - -50.479
     - +0.023
     - +0.251
     - +0.023
     - 
     - 
     - 
     - 
     - :doc:`feasibility_150`
   * - s-bench-before
     - db56401 (bench and RTL of release 1.3), design file at 6.667 ns
     - bench only, apb_reset stops on its own guard
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_150`
   * - s-bench
     - fb332dc (changed bench), RTL of release 1.3
     - bench only, 12 of 12 runs pass (60 s of runs)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_150`
   * - s-bench-8333
     - fb332dc, a copy of the design file at 8.333 ns
     - bench only, 12 of 12 (67 s of runs)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_150`
   * - s-bench-rtl14
     - 7912ec9, RTL of release 1.4, 6.667 ns
     - bench only, 12 of 12 (62 s of runs)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_150`
   * - s-bench-rtl14-8333
     - 7912ec9, copy of the design file at 8.333 ns
     - bench only, 12 of 12 (77 s of runs)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_150`
   * - trial-1
     - dea3961: RTL of release 1.3 with the schedule, constraints and flow of release 1.4
     - GDS; sign-off's timing checks (``--only parasitics,slack,clocks,electrical,sdc,constrained,exceptions``) all pass
     - +0.311 flow, +0.315 sign-off
     - 0
     - +0.075 flow, +0.086 sign-off
     - +2.523
     - +0.075
     - 0
     - 0
     - 968,102
     - 48,190
     - :doc:`release_1_4`
   * - feasibility-trial-1
     - ``make feasibility`` as merged in 0183892, on the layout of trial-1 with the flow's extraction
     - timing only, by class
     - +0.311
     - 0
     - 
     - -0.865 (resets at a 6.667 ns bound)
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_4`
   * - trial-2
     - 9eea89b: RTL of release 1.4
     - GDS; the same sign-off timing checks pass
     - +0.321 flow, +0.315 sign-off
     - 0
     - +0.070 flow, +0.077 sign-off
     - +2.537
     - +0.070
     - 0
     - 0
     - 1,001,318
     - 47,350
     - :doc:`release_1_4`
   * - signoff-13-stop1
     - 58eb714, clean checkout
     - stopped by hand during the own checks, to time the flow's fast corner with sign-off's Liberty
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_4`
   * - signoff-13
     - d2d9f2f, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - sign-off, PASS, 30 checks, every own check (61 min)
     - +0.305
     - 0
     - +0.069
     - +2.641
     - +0.069
     - 0
     - 0
     - 996,971
     - 46,849
     - :doc:`release_1_4`
   * - feasibility-2
     - ``make feasibility`` as merged in 0183892, on the layout and sign-off parasitics of signoff-13
     - timing only, by class
     - +0.305
     - 
     - 
     - -0.601 (resets at a 6.667 ns bound)
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_4`
   * - release-6
     - 54ca6f0 (records of signoff-13) on the build of signoff-13, ``signoff run --release``
     - sign-off by the release bars, PASS, 31 checks, ``lock`` and ``record`` included (24 min)
     - +0.305
     - 0
     - +0.069
     - +2.641
     - +0.069
     - 0
     - 0
     - 996,971
     - 46,849
     - :doc:`release_1_4`
   * - drc-extra-6
     - the GDS of signoff-13, the kit's extra DRC rules (``signoff run --only drc``, ``extra_rules = true``)
     - DRC, PASS, 862 rules, no marker (5,504 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`extra_drc`
   * - bench-alone-1
     - 54ca6f0, ``signoff run --only lock,design,bench``, alone but for one DRC job on one core
     - bench, PASS, 12 runs, 59 s of runs, 35 s of wall time
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_4`
   * - ci-6fdb7b7
     - 6fdb7b7, ``.ci/run`` on a clean clone with an empty HOME
     - CI, passed in 713 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-01cd1f9
     - 01cd1f9, ``.ci/run`` on a clean clone with an empty HOME, alone on the machine
     - CI, passed in 672 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-14-stop1
     - 70fd158, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - stopped by ``make reset-compare`` on 1,172 unlisted registers of the self-test, after the flow, the views and the own checks before it had passed (12 min)
     - +0.248
     - 0
     - +0.068
     - +2.146
     - +0.068
     - 0
     - 0
     - 1,118,806
     - 52,729
     - :doc:`release_1_5`
   * - drc-extra-7
     - the GDS of signoff-14-stop1, the kit's extra DRC rules (``signoff run --only drc``, ``extra_rules = true``)
     - DRC, PASS, 862 rules, no marker (3,093 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`extra_drc`
   * - bist-enable-slack-1
     - the finished layout of signoff-14-stop1, ``scripts/bist_enable_slack.tcl``
     - report: the 19 test enables' data checks at the slow corner, worst setup +0.311 ns, worst hold +1.199 ns (asked 0.4 ns), +0.689 ns against 0.91 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_5`
   * - signoff-14
     - 34663b5, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - every own check passed; SIGNOFF FAIL, 29 passed, failed: ``crossings`` (``u_cdc.acc_refused`` to ``u_cdc.acc_err`` unlisted) (52 min)
     - +0.246
     - 0
     - +0.043
     - +2.176
     - +0.043
     - 0
     - 0
     - 1,118,806
     - 52,729
     - :doc:`release_1_5`
   * - bist-power-1
     - the build of signoff-14, ``make signoff-bist-power`` (sign-off's power and IR checks on the workload run's self-test window)
     - power and IR, PASS: 100.0 mW typical over 67,850 ns (6,785 nJ), static drop 0.095% VDD (1.14 mV), 0.082% VSS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_5`
   * - signoff-15
     - 6655502, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - sign-off, PASS, 30 checks, every own check before the command; the census step after it stopped in the gating table's self-test, which passed on the same build after 23e9f8e (58 min)
     - +0.246
     - 0
     - +0.043
     - +2.176
     - +0.043
     - 0
     - 0
     - 1,118,806
     - 52,729
     - :doc:`release_1_5`
   * - release-7
     - 5b76fc5 (records of signoff-15) on the build of signoff-15, ``signoff run --release``
     - sign-off by the release bars, PASS, 31 checks, ``lock`` and ``record`` included (16 min)
     - +0.246
     - 0
     - +0.043
     - +2.176
     - +0.043
     - 0
     - 0
     - 1,118,806
     - 52,729
     - :doc:`release_1_5`
   * - ci-5b76fc5
     - 5b76fc5, ``.ci/run`` on a clean clone with an empty HOME, alone on the machine
     - CI, passed in 849 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_5`

   * - rebuild-1-4
     - 899b3e5, clean clone with no lock folder beside it, ``make signoff``
     - sign-off of release 1.4 again, PASS, 30 checks, ``record`` within 2% of its figures, every own check before the command (43 min)
     - +0.305
     - 0
     - +0.069
     - 
     - 
     - 0
     - 0
     - 996,970
     - 
     - :doc:`release_1_6`
   * - trial-3mm
     - development build of ``hds_top_3mm``, ``signoff run --only`` without the design's checks
     - sign-off in part: 24 checks passed, ``goals`` failed for want of the bench figure that the run left out
     - +0.207
     - 0
     - +0.063
     - 
     - 
     - 0
     - 0
     - 1,122,900
     - 
     - :doc:`release_1_6`
   * - bench-alone-2
     - 1e0708d, ``signoff run --only lock,design,bench``, alone on the machine
     - bench PASS, the twelve runs 51 s in all (26 s of wall time)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_6`
   * - signoff-16 (``hds_top_150``)
     - 1e0708d, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - sign-off, PASS, 30 checks; layout equal to release 1.5's; every own check of both levels before the commands (92 min for both levels)
     - +0.246
     - 0
     - +0.043
     - +2.176
     - +0.043
     - 0
     - 0
     - 1,118,806
     - 52,729
     - :doc:`release_1_6`
   * - signoff-16 (``hds_top_3mm``)
     - the same run
     - sign-off, PASS, 30 checks
     - +0.156
     - 0
     - +0.066
     - +2.415
     - +0.066
     - 0
     - 0
     - 1,129,928
     - 54,641
     - :doc:`release_1_6`
   * - drc-extra-8
     - the GDS of ``hds_top_3mm`` from signoff-16
     - the kit's extra DRC rules, PASS, no marker (2,620 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`extra_drc`
   * - bist-power-2, bist-power-3
     - the build of signoff-16, ``make signoff-bist-power`` for ``hds_top_3mm`` and the strip
     - power and IR at the self-test's activity, PASS: 100.7 mW and 0.118% (``hds_top_3mm``), 100.0 mW and 0.095% (strip)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_6`
   * - release-8
     - ed8ce7c (records of signoff-16) on the build of signoff-16, ``signoff run --release``, ``hds_top_150``
     - sign-off by the release bars, PASS, 31 checks, ``lock`` and ``record`` included (931 s)
     - +0.246
     - 0
     - +0.043
     - +2.176
     - +0.043
     - 0
     - 0
     - 1,118,806
     - 52,729
     - :doc:`release_1_6`
   * - release-9
     - the same, ``hds_top_3mm``
     - sign-off by the release bars, PASS, 31 checks, ``lock`` and ``record`` included (917 s)
     - +0.156
     - 0
     - +0.066
     - +2.415
     - +0.066
     - 0
     - 0
     - 1,129,928
     - 54,641
     - :doc:`release_1_6`

   * - ci-9869786
     - 9869786, ``.ci/run`` on a clean clone with an empty HOME, alone on the machine
     - CI with both levels placed, passed in 817 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_6`
   * - grouper-runs-1
     - bench and model of 602ce87 with the trunk's RTL (52c97c2), ``make grouper-bench``
     - numbers fails at windows 2 and 8, window_pairs at 2, window_full at 3; window_pairs and window_full pass at 8
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`grouper_runs`
   * - grouper-runs-2
     - 232d4fc with the grouper of fcec0dd, ``make grouper-bench`` and its self-test, ``tests/run_bench.sh``
     - the twelve runs and the three grouper runs pass at every window, six faults caught
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`grouper_runs`
   * - mutants-fcec0dd
     - f657b3f with the grouper of fcec0dd, ``signoff run --only design,bench,coverage,mutants``
     - PASS: lines 99.9%, branches 99.6%, mutants 29 of 30 and 19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`grouper_runs`
   * - layout-17-1
     - the flow of 2078919 (placement density 0.55) in a working tree, both levels
     - strip: detailed route and finish; hds_top_3mm: global route without overflow once
     - +0.288
     - 0
     - +0.062
     - +2.181
     - +0.062
     - 0 (strip)
     - 0
     - 1,157,531
     - 56,333
     - :doc:`release_1_7`
   * - layout-17-2
     - hds_top_3mm at 2078919 (band macros sized at 0.60), and with Metal3 at 0.35
     - global route: overflow at 5 and 7 gcells, the flow stops
     - +0.157 (global route at 0.55)
     - 0
     - 
     - 
     - 
     - 5 and 7
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - signoff-17-strip
     - the sign-off command on the strip's layout of layout-17-1
     - SIGNOFF FAIL: 28 passed; drc and lvs not run (no GDS written); record differs from release 1.5's figures
     - +0.243
     - 0
     - +0.028
     - 
     - 
     - 
     - 
     - 1,157,531
     - 
     - :doc:`release_1_7`
   * - window-rate-1
     - the grouper runs at GROUP_WINDOW 2, 3, 4 and 8 with a monitor bound into the grouper, on fcec0dd and on 52c97c2
     - the grouper kept up with runs every second cycle on fcec0dd (1.0 cycle a run in each stage); 2.1 to 5.0 on 52c97c2 at 2 and 3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - ci-f00e034
     - ``make -k -j3 -O ci`` on a clean clone of f00e034, machine shared with a sign-off run
     - FAIL after 1,090 s: the floorplan checks of both levels (collar registers outside their boxes on the strip, starting utilization 52.5% on hds_top_3mm); every other part passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - signoff-17-strip-drc
     - ``signoff run --only drc,lvs`` on the strip's GDS of layout-17-1
     - PASS: drc (3 of 3) and lvs (12 of 12)
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release_1_7`
   * - floorplan-3mm-17
     - ``make check-floorplan check-floorplan-selftest LEVEL=hds_top_3mm`` at the commit that holds the frozen outline to the netlist of release 1.6
     - PASS: start 51.9% on that netlist, every broken input caught
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - window-rate-2
     - a scratch harness with the run FIFO kept full, runs of 2W - 3 positions every 2W - 2, on c810302 and 52c97c2
     - cycles a run at GROUP_WINDOW 2, 3, 4, 8: 1.50, 2.50, 3.49, 8.00 (before 4, 5, 6, 10)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - layout-17-3
     - the collar placement of e945c81 in a working tree, both levels to global route
     - strip: global route without overflow, floorplan check passes; hds_top_3mm: overflow at 4 gcells at the run store's south-east corner
     - +0.232 (strip, global route)
     - 0
     - +0.057 (strip)
     - +1.954 (strip)
     - 
     - 0 (strip), 4
     - 
     - 1,159,148 (strip)
     - 
     - :doc:`release_1_7`
   * - gr-3mm-17
     - global routes of the placements of layout-17-3 and layout-17-4 (hds_top_3mm) with other settings: 100 router rounds, Metal3 at 0.35 or 0.30, Metal4 at 0.10, Metal2 at 0.55, both Metal2 0.55 and Metal3 0.35; placement trials at density 0.60, routability-driven, and with partial blockages by the store
     - overflow at 1 to 8 gcells in each, but 0 with Metal2 at 0.55 and Metal3 at 0.35 (+0.137 at global route) and 0 with a blockage along the store's east end and Metal2 at 0.55 (+0.212)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - layout-17-4
     - the scan stitch of aeaeee0 in a working tree, hds_top_3mm to global route
     - global route over at 2 gcells of the run store's south-east corner; 2 scan links round the store, against 12
     - 
     - 
     - 
     - 
     - 
     - 2
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - layout-17-5
     - 4aaab32 in a working tree, both levels to finish
     - strip and hds_top_3mm finished, 0 router markers on each; the sign-off command's slack on the strip: setup +0.025, hold +0.038 (signoff-17-slack)
     - +0.030 (strip), +0.220
     - 0
     - +0.044 (strip), +0.083
     - +1.895 (strip), +2.287
     - +0.044, +0.083
     - 0, 0
     - 0, 0
     - 1,168,485 (strip), 1,152,489
     - 58,472 (strip), 55,955
     - :doc:`release_1_7`
   * - ci-4aaab32
     - ``.ci/run`` on a clean clone of 4aaab32, empty HOME, machine shared with signoff-17a
     - PASS after 1,003 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - signoff-17a
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 4aaab32 into an empty build folder
     - stopped at the strip's constants check: a self-test register 58.1 um from its tie cell, over 50
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - layout-17-6
     - e87ba90 in a working tree (tie cell repair on both levels), both levels to finish, with the strip's later layout checks
     - strip finished, 0 router markers, constants, spares, floorplan and global-route stop checks and their self-tests pass; the sign-off command's slack on the strip: setup +0.048, hold +0.062; hds_top_3mm as layout-17-5 (same DEF)
     - +0.004 (strip)
     - 0
     - +0.089 (strip)
     - +2.086 (strip)
     - +0.089
     - 0
     - 0
     - 1,166,677 (strip)
     - 58,078 (strip)
     - :doc:`release_1_7`
   * - signoff-17
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of e87ba90 into an empty build folder
     - SIGNOFF PASS on both levels (30 checks each), every own check passed; make signoff then stopped at gating-table-selftest (two registers without a gating reason)
     - +0.048 (strip), +0.204
     - 0
     - +0.062 (strip), +0.074
     - +2.116 (strip), +2.335
     - +0.062, +0.074
     - 0, 0
     - 0, 0
     - 1,166,677 (strip), 1,152,489
     - 58,078 (strip), 55,955
     - :doc:`release_1_7`
   * - signoff-17-gating
     - ``make census census-selftest gating-table-selftest gating-table`` on the build of signoff-17 with the reasons of eb113f2
     - PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - release-10, release-11
     - ``signoff run --release`` on the build of signoff-17 (checkout 49db857), hds_top_150 and hds_top_3mm
     - SIGNOFF PASS on each level, 31 checks, lock and record included
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_7`
   * - ci-49db857
     - ``.ci/run`` on a clean clone of 49db857, empty HOME, beside release-11
     - PASS after 1,564 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_7`

``signoff.csv`` holds the recorded figures of both levels that the trunk builds, ``hds_top_150`` and ``hds_top_3mm``, as ``signoff-17`` wrote them (release 1.7). The sign-off command writes it with ``--record``, and its check ``record`` holds later runs to it.

``signoff_1_1_to_1_3.csv`` keeps the rows that ``signoff.csv`` held until release 1.3 was folded into the trunk: release 1.3 (level ``hds_top_eco2``) as the recorded run ``signoff-12`` (commit 5004ae3) wrote them, release 1.2 (level ``hds_top``) as ``signoff-11`` (commit c6826c6) wrote them and ``signoff-12`` wrote them again unchanged, and release 1.1 (level ``hds_top_eco1``) as ``signoff-9`` (commit 8bbfe47) wrote them. No sign-off run reads it.

``congestion.rst`` gives the global router's use of each layer and its heat map for the final placement.

The runs before pass-1 were made from the working tree while the RTL and the flow were being written; the source column names the nearest commit.

``census_1_1``, ``census_1_2`` and ``census_1_4`` hold the census of release 1.1 (a build of b43dc46, level ``hds_top_eco1``), of release 1.2 (the build of ``signoff-11``) and of release 1.4 (the build of ``signoff-13``), as ``scripts/census.py`` wrote them. ``recovery.rst`` compares the first two, and ``release_1_4.rst`` the last two.

``release_1_4.rst`` is the record of release 1.4, ``bench_150.rst`` and ``table_reset_150.rst`` those of the two benches' stimulus at 150 MHz, and ``feasibility_150.rst`` the timing of release 1.3 at 150 MHz.

``release_1_6.rst`` is the record of release 1.6, level ``hds_top_3mm``, with ``census_1_6`` its census. ``release_1_7.rst`` is the record of release 1.7, with ``census_1_7`` the strip's census, and ``skew_schedule.tsv`` and ``skew_schedule_3mm.tsv`` hold the achieved schedules of its two levels.

``bist_flow.rst`` gives the first layouts of release 1.5, with the memory self-test, and their power at the self-test's activity, and ``release_1_5.rst`` is the record of release 1.5, with ``census_1_5`` its census.

``forward_bench.rst`` gives the forward bench and the flag latency test of release 1.4, and the faults of the forwarding and of the flag register that they catch.

``grouper_runs.rst`` gives the bench runs of the object number and window rate rules, with their results on the trunk's grouper and on the changed one, the faults they catch and the mutant check.
