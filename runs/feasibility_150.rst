Release 1.3 timed at 150 MHz
============================

Release 1.4 must run clk_core at 150 MHz (6.667 ns). Before any change to the RTL, the routed layout of release 1.3 was timed at that period, and every failing endpoint was put in a class by its registers, so that each class can be closed by the skew schedule, by sizing or by a change of logic. This record gives the reason for each RTL change of release 1.4.

Method
------

The layout is the routed DEF of release 1.3 from run ``signoff-12`` (level ``hds_top_eco2``), with sign-off's own extracted parasitics of it at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C). The constraints are those of release 1.3 as committed at 2e2d46d, with every bound of 8.333 ns set to 6.667 ns: the clk_core period in ``func``, and with it the crossing bounds, the reset bounds and the quarter-period budgets of the clk_core scan ports, which follow the period there, and the two crossing bounds and the reset bound written as 8.333 ns in ``shift``. Everything else is as released, the 5% OCV derates, the 0.25 ns setup and 0.05 ns hold uncertainty and the port delays included.

``make feasibility`` derives the two constraint files into the build folder and stops if the period does not stand on exactly the expected lines (one in ``func``, three in ``shift``). It then runs ``scripts/feasibility_timing.tcl`` in one openroad session for each mode and corner, with 4 threads. Each session loads the Liberty of its corner and its parasitics, with clocks propagated, as sign-off does, and stops if a clock, a ``set_max_delay`` bound or a scan port budget read back from the timer does not carry the new period, or if a net with a load has no parasitics. Setup is timed at the slow corner, and hold at both corners. Every endpoint goes to a class by the first row of the script's pattern table that matches its start pin, end pin and clocks. The worst path of each class is reported in full and split into clock, start cell, logic cells and wires, and in ``func`` the worst slack into, out of and around each register group is measured, with the group's clock offset from the median arrival of the unscheduled clk_core registers. The register groups are the 18 groups of the skew schedule of release 1.3 and the six register groups with the worst setup slack in each class that has registers.

The run is ``feasibility-1``:

::

    make feasibility FEASIBILITY_DEF=.../hds_top.def \
      FEASIBILITY_SPEF_SLOW=.../slow_1p08V_125C.spef FEASIBILITY_SPEF_FAST=.../fast_1p32V_m40C.spef

It took 12 minutes and wrote these files, each of which names the target and the run in its first line:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``feasibility_150_classes.tsv``
     - endpoints, failing endpoints and worst slack of each class, for each mode, corner and check
   * - ``feasibility_150_endpoints.tsv``
     - every endpoint with negative slack, with its class, start point and check
   * - ``feasibility_150_paths.tsv``
     - the worst path of each class split by kind of delay
   * - ``feasibility_150_groups.tsv``
     - slack into, out of and around each register group, with its offset in release 1.3 and now
   * - ``feasibility_150_captures.tsv``
     - each capture register of a macro read, its distance from the macro pin and its setup slack

The full path reports (``setup_paths.rpt`` and ``hold_paths.rpt`` of each session) stay in the build folder.

The same target run at the released period (``FEASIBILITY_PERIOD=8.333``, run ``feasibility-ref``) gives exactly sign-off's figures for release 1.3 in ``signoff-12``: a worst setup slack of +1.193 ns in ``func`` and +1.917 ns in ``shift`` at the slow corner, a worst hold slack of +0.199 ns at the slow corner and +0.023 ns at the fast corner in both modes, and the same number of timed endpoints (21,474 setup and 21,276 hold in ``func``, 21,776 and 19,543 in ``shift``).

Classes
-------

At 6.667 ns, 332 endpoints fail setup in ``func`` at the slow corner, with a worst slack of -0.473 ns and a total of -50.479 ns. Nothing fails in ``shift`` or at hold. The counts are failing endpoints over timed endpoints, and the slacks are in ns.

.. list-table::
   :header-rows: 1

   * - class
     - setup, func, slow
     - setup, shift, slow
     - hold, func, fast
     - decision
   * - crossings
     - 0 of 191, +1.869
     - 0 of 191, +1.869
     - no hold check
     - none
   * - resets
     - 0 of 1,740, +2.590
     - 0 of 2,042, +0.251
     - 0 of 1,733, +0.369
     - none (the ``shift`` bound is a matter of constraints)
   * - ports in
     - 0 of 343, +0.020
     - 0 of 343, +24.191
     - 0 of 288, +0.062
     - sizing
   * - ports out
     - 12 of 172, -0.192
     - 0 of 172, +26.441
     - 0 of 172, +0.157
     - sizing
   * - macro inputs
     - 0 of 522, +3.199
     - 0 of 522, +36.532
     - 0 of 522, +0.060
     - none
   * - 512-word reads
     - 160 of 192, -0.431
     - 0 of 192, +32.902
     - 0 of 192, +1.804
     - schedule, with logic after the capture registers
   * - 256-word reads
     - 0 of 128, +0.457
     - 0 of 128, +33.790
     - 0 of 128, +1.527
     - none
   * - channel flag
     - 4 of 140, -0.303
     - 0 of 140, +33.030
     - 0 of 140, +0.121
     - schedule
   * - filter stage
     - 42 of 192, -0.473
     - 0 of 192, +32.861
     - 0 of 283, +0.225
     - logic
   * - forward sums
     - 30 of 419, -0.208
     - 0 of 419, +33.125
     - 0 of 384, +0.142
     - schedule
   * - grouper
     - 43 of 2,102, -0.457
     - 0 of 2,102, +32.876
     - 0 of 2,110, +0.063
     - logic
   * - classifier
     - 18 of 1,058, -0.425
     - 0 of 1,058, +32.908
     - 0 of 1,057, +0.103
     - logic
   * - other
     - 23 of 14,275, -0.223
     - 0 of 14,275, +33.110
     - 0 of 14,267, +0.023
     - sizing

Scan hops end at the SCD pins and are counted under other, whatever their registers. Hold at the slow corner passes in every class (worst +0.199 ns). Hold at the fast corner is that of release 1.3, since it does not depend on the period.

Register groups
---------------

Slacks in ns at the slow corner in ``func``, with the offsets of release 1.3 as routed. ``in`` is the worst path from outside the group into it, ``out`` the worst from the group to outside, and ``loop`` the worst from the group to itself, which no offset changes. A later clock by d adds d to ``in`` and takes d from ``out``. ``hold in, fast`` is the hold slack into the group at the fast corner, where a later offset takes hold away. A cell marked with a dash has no such path.

.. list-table::
   :header-rows: 1

   * - group
     - offset planned
     - offset achieved
     - in
     - out
     - loop
     - hold in, fast
   * - ``u_ch0.u_prof`` .. ``u_ch3.u_prof``
     - -0.8
     - -0.778, -0.839, -0.853, -0.818
     - +3.900, +4.419, +4.213, +3.199
     - -0.116, -0.052, -0.163, -0.431
     - -
     - +0.122 to +0.154
   * - ``u_group.u_store``, ``u_class.u_tbl``
     - -0.8
     - -0.793, -0.783
     - +3.743, +3.941
     - -0.188, +0.010
     - -
     - +0.119, +0.105
   * - ``u_obj0.u_rec`` .. ``u_obj3.u_rec``
     - -0.5
     - -0.523, -0.519, -0.490, -0.490
     - +4.505 to +4.697
     - +0.682, +0.702, +0.801, +0.457
     - -
     - +0.060 to +0.080
   * - capture registers ``u_ch0.cap`` .. ``u_ch3.cap``
     - none
     - +0.058, +0.071, -0.015, -0.040
     - -0.116, -0.052, -0.163, -0.431
     - -0.023, -0.104, -0.073, -0.260
     - -
     - +0.062, +0.188, +0.047, +0.149
   * - ``u_group.store_word``, ``u_class.word``
     - none
     - +0.029, +0.034
     - -0.188, +0.010
     - -0.402, -0.425
     - -
     - +0.132, +0.104
   * - ``u_obj0.cap_rec`` .. ``u_obj3.cap_rec``
     - none
     - +0.049, +0.055, -0.034, -0.027
     - +0.682, +0.702, +0.801, +0.457
     - +0.560, +0.286, +0.411, +0.481
     - -
     - +0.084 to +0.173
   * - filter state of ``u_ch0`` .. ``u_ch3``
     - +0.15, +0.16, +0.14, +0.15
     - +0.134, +0.171, +0.151, +0.131
     - -0.455, -0.473, -0.454, -0.380
     - +0.158, +0.003, -0.044, +0.014
     - -0.368, -0.395, -0.425, -0.390
     - +0.106 to +0.119
   * - forward sums of ``u_obj0`` .. ``u_obj3``
     - +0.14, +0.14, +0.15, +0.15
     - +0.128, +0.149, +0.097, +0.141
     - -0.208, -0.076, -0.093, -0.139
     - +4.584, +4.516, +4.005, +3.750
     - +0.232, +0.192, +0.288, +0.061
     - +0.138, +0.118, +0.103, +0.087
   * - ``u_ch0.flag`` .. ``u_ch3.flag``
     - none
     - +0.067, +0.087, -0.003, -0.042
     - -0.280, -0.303, -0.171, -0.250
     - +5.315, +5.182, +5.130, +5.356
     - -
     - +0.194, +0.209, +0.210, +0.091
   * - ``u_group.window_id``, ``drain_phase``, ``drain_issued``, ``cmd_id``, ``fold_pending``
     - none
     - -0.035 to -0.056
     - -0.402, -0.388, -0.367, -0.366, -0.318
     - +3.681, -0.100, -0.050, +1.893, +3.877
     - +3.390, +0.017, +0.089, -, +4.014
     - +0.148 to +0.243
   * - ``u_class.part_lo``, ``part_hi``, ``c4_intensity``, ``c3_pair``
     - none
     - +0.042 to +0.072
     - -0.425, -0.391, -0.351, +0.416
     - +0.517, +0.529, +5.585, -0.351
     - -
     - +0.068 to +0.186
   * - ``u_runb.peak_run``, ``u_runb.sum_run``, ``u_ch3.xr2``
     - none
     - -0.012, -0.005, -0.003
     - -0.223, -0.127, -0.180
     - +4.367, +4.328, +0.511
     - +3.962, -0.020, -
     - +0.140, +0.082, +0.193

The offsets are measured here as in the schedule check, midway between the early and late arrival, from the median of the unscheduled clk_core registers (2.394 ns). They lie within 0.032 ns of those in the schedule table of release 1.3, which was measured on the flow's own parasitics from a median of 2.355 ns. At the fast corner the same clock branches give 0.40 to 0.47 times the slow offset for the macros and 0.2 to 0.5 times for the loop groups (fast offsets in ``feasibility_150_groups.tsv``), so a later offset of d at the slow corner takes up to about d / 2 of hold from the paths into a register group at the fast corner.

Decisions
---------

512-word reads. Each of the six macros must be clocked ahead of its capture register by the separation that the read needs. Release 1.3 has 0.78 to 0.91 ns (macro at -0.8 ns, capture register at the median), and the read in fails by up to 0.431 ns. At zero slack the separation must be 0.95 ns (``u_ch0``), 0.96 ns (``u_ch1``), 1.00 ns (``u_ch2``), 1.01 ns (run store) and 0.81 ns (response table), with the derate of the clock paths and the reconvergence credit included. ``u_ch3`` needs 1.21 ns, because three of its capture registers, ``cap[29]``, ``cap[26]`` and ``cap[24]``, were placed 819, 955 and 318 um from their macro pins and the read reaches them through a repeater (``feasibility_150_captures.tsv``). Its other 29 registers lie within 21 um of their pins and fail by at most 0.193 ns, which needs 0.97 ns. Every other capture register of the 512-word macros lies within 32 um of its pin. With the two 100 ps tolerances of the schedule against it, the separation must therefore be at least 1.2 ns, and the separation of 1.3 ns (macros at -1.0 ns, capture registers at +0.3 ns) gives +0.29 to +0.49 ns on the reads, +0.09 ns on ``u_ch3`` as placed. The macro alone cannot take it, since -1.2 ns is the limit. The late capture then costs the paths out of the capture registers 0.23 to 0.34 ns, and these already fail or have no slack: into the filter -0.02 to -0.26 ns, which become -0.27 to -0.60 ns, into the grouper's window (``u_group.window_id``) -0.40 ns, which becomes -0.67 ns, and into the size multiply (``u_class.part_lo``) -0.43 ns, which becomes -0.69 ns. The reads are closed by the schedule, and the paths out of the capture registers by logic: a register stage between the profile capture and the filter, and gains of about 0.7 ns in the grouper's window compare and in the classifier's multiply. The capture registers must be placed beside their pins, which the placement of ``u_ch3`` did not do.

::

    u_ch3.u_prof.u_mem/A_CLK    1.655
    u_ch3.u_prof.u_mem/A_DOUT[29] (RM_IHPSG13_2P_512x32_c2_bm_bist)   6.941    8.596
    rebuffer11826/X (sg13g2_buf_8)                                    0.169    8.765
    u_ch3.cap[29]$_DFF_P_/D (sg13g2_sdfrbpq_1)                        0.039    8.804
    data required time 8.373, slack -0.431

Filter stage. The state loop fails by 0.37 to 0.43 ns from the state registers to themselves, where no offset helps, and the paths into the state from the select and forwarding registers of the state multiplexer (``sel_filt``, ``sel_w3``, ``wr_data``, ``dev_prev``) fail by 0.38 to 0.47 ns. The paths out, to the flag, have -0.04 to +0.16 ns, which leaves no room for a later state, and hold into it at the fast corner is +0.106 to +0.119 ns. The worst path is 30 logic cells (6.129 ns) after a clock-to-output of 0.451 ns, with 0.023 ns in wires, so it is logic. The estimate and deviation updates must gain at least 0.47 ns, about 0.6 ns with the tolerances, by faster adder forms and cell sizes. With the register stage after the profile capture, the late capture does not reach the filter.

Channel flag. The flag registers fail by 0.17 to 0.30 ns on the product K x MAD and its compare, from the state selects through the state multiplexer (31 cells, 5.804 ns). Their paths out to the run builder's E4 registers have 5.1 to 5.4 ns. Offsets of +0.27 to +0.49 ns on the four ``flag`` registers (the in slack and 0.1 ns, from +0.087 ns in ``u_ch1`` to -0.042 ns in ``u_ch3`` now) close them by the schedule alone. Hold into them at the fast corner (+0.091 to +0.210 ns) then falls by up to about 0.2 ns, and the hold repair must cover ``u_ch3``. ``above`` (+0.189 ns) and ``pres`` (+0.392 ns) pass. No change of logic is needed for the flag.

Forward sums. The paths into the forward sums fail by 0.08 to 0.21 ns, their paths out have 3.75 to 4.58 ns, and the loop through them passes with +0.061 to +0.288 ns. Offsets of +0.29 to +0.44 ns (the in slack and 0.1 ns) close them by the schedule. Hold into them at the fast corner (+0.087 to +0.138 ns) falls by up to about 0.15 ns, so the hold repair must add buffers on some of those paths. The loop of ``u_obj3`` keeps only +0.061 ns.

Grouper. Forty-three endpoints fail, by up to 0.457 ns, in the drain and alias control and in the window compare. The worst is the enable of the drain clock gate (``u_group.u_drain_gate``) from ``alias_valid[0]``, 26 cells (5.674 ns), whose gate clock pin is 0.48 ns ahead of the median. ``drain_phase`` and ``drain_issued`` fail by 0.39 and 0.37 ns with no slack out (-0.10 and -0.05 ns), so no offset helps. The control logic must gain about 0.5 ns, and the window compare from the run store's capture register about 0.7 ns with the late capture (0.40 ns without).

Classifier. The size multiply fails by 0.43 ns from the table word (``part_lo``) and 0.39 ns from the intensity (``part_hi``), with +0.52 ns out, too little for a later offset with its tolerances, and 0.69 ns with the late table capture. The multiply must gain about 0.7 ns (logic). ``c4_intensity`` fails by 0.35 ns with 5.6 ns out, which a later offset of about +0.45 ns also closes, and ``c3_pair`` before it has +0.42 ns in and -0.35 ns out.

Ports. The haze record pins fail by up to 0.192 ns. The record is not taken from a register at the pin but through the haze FIFO's read multiplexer, and 3.32 ns pass from the read pointer's clock pin to ``haze_data[43]``, of which 1.5 ns are seven buffers of the pointer's fanout. The budget there is 3.12 ns. The input ``smp_angle[15]`` reaches ``u_ch3.rd_addr[8]`` at the east end with +0.020 ns, through two sg13g2_buf_2 repeaters with a slew of 0.81 ns at the register, whose setup is then 0.53 ns. Both are sizing, the fanout tree of the haze read pointer and the angle repeaters. Should sizing not give 0.2 ns on the haze pins, the haze word needs an output register.

Other. The run builder's peak (``u_runb.peak_run``, -0.223 ns), the channel sums (``u_runb.sum_run``, -0.127 ns, whose own accumulate loop has -0.020 ns) and the dithered sample (``u_ch3.xr2``, -0.180 ns, from the shift of ``u_runb.shift1``) fail by up to 0.22 ns. The loop of ``sum_run`` rules out an offset, so these are sizing.

Crossings, resets, macro inputs and slice reads pass. The reset bound in ``shift`` keeps +0.251 ns, and it ignores the latency of the capturing clock, so the offsets above do not change it. The macro inputs keep +3.2 ns, +3.0 ns with the macros at -1.0 ns, and the slice reads +0.46 ns.

Against the estimates
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - estimate for release 1.4
     - measured here
   * - 512-word reads
     - the capture register clocked 0.85 to 0.95 ns after the macro, before the derate of the clock paths (about 0.13 ns)
     - 0.81 to 1.01 ns with that derate included, 1.21 ns for ``u_ch3`` with three misplaced capture registers. Agrees.
   * - filter stage
     - slack in about -0.6 to -0.85 ns, the loop to gain about 0.9 ns
     - in -0.38 to -0.47 ns, loop -0.37 to -0.43 ns, so a gain of about 0.5 to 0.6 ns. The estimate came from the placed layout and counted the late capture on the path in.
   * - forward sums
     - closed by a later offset of about +0.4 ns
     - +0.29 to +0.44 ns with 0.1 ns kept. Agrees.
   * - channel flag
     - about -0.86 ns (release 1.1's +0.808 ns at 8.333 ns)
     - -0.303 ns. Release 1.3 has +1.363 ns on this path at 8.333 ns, and the schedule closes it.
   * - grouper
     - worst about -0.66 ns
     - -0.457 ns as routed, -0.67 ns on the window compare with the late store capture
   * - ports
     - south 2.72 ns from pin to register, north 3.12 ns from register to pin
     - south 1.88 ns allowed on the worst path, of which 1.86 ns are used, because the register clock is 0.31 ns ahead of the reference and its setup is 0.53 ns. North 3.12 ns allowed, and 3.32 ns used through the haze read multiplexer.
   * - shift reset bound
     - about +0.25 ns
     - +0.251 ns

The estimates gave no figure for the classifier, whose multiply fails by 0.43 ns, nor for the run builder, whose peak and sums fail by up to 0.22 ns.

What was not checked
--------------------

The typical corner was not timed. The wire column of ``feasibility_150_paths.tsv`` holds the RC delay from each driver to its load pin, while the wire's capacitance appears in the driver's cell delay, so the column understates what the wires cost. The balance offsets in ``feasibility_150_groups.tsv`` take neither the 1.2 ns limit nor hold into account. The fast offsets scale from the slow ones by the ratios above, and the hold after a change of offset is an estimate until the tree is rebuilt.

The target was seen to fail on bad inputs. Without ``FEASIBILITY_DEF`` it stops with ``feasibility: FEASIBILITY_DEF is not set; name the routed layout and its slow and fast parasitics``, with a fast SPEF that does not exist with ``feasibility: FEASIBILITY_SPEF_FAST names .../nothing.spef, which does not exist``, and with the constraints of db56401, whose period is already 6.667 ns, with ``feasibility: func.sdc of db56401 does not hold 8.333 on exactly its 1 bound lines``.

The flow's settings (``flow/backend_settings.tcl``) take the kit's standard-cell Liberty for the fast and typical corners, revision 0.1.4, while sign-off reads the flow platform's, revision 0.1.3. The session script reads the platform's at every corner. With the kit's file, an earlier session at 8.333 ns found 7 scan hops in the run FIFO at -0.009 ns of hold at the fast corner, where sign-off has +0.023 ns, so the flow's hold repair and sign-off judge the fast corner with different cells. This is left open.
