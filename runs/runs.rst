Runs
====

Every run that decided something, newest last. Setup is at the slow corner
(SS, 0.63 V, 100 C) with 35 ps setup uncertainty and 5% OCV derates, with
ideal clocks up to placement and the built tree from then on. Hold is at SS
up to placement and at the fast corner (FF) from the tree on. SRAM figures
rest on typical-only Liberty and are estimates. Overflow is measured from
global routing and DRC from detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - p1
     - aa7674c with the flow of 34bc4a7
     - place, ``PREFETCH_DEPTH`` 40
     - -192.7
     - -67.5
     - +19.9
     - not run
     - not run
     - 44,663
     - 52.9%
   * - p2
     - 34bc4a7
     - place, ``PREFETCH_DEPTH`` 48
     - -173.5
     - -60.1
     - +19.2
     - not run
     - not run
     - 46,953
     - 53.1%

   * - p3
     - 2f226ec
     - place, ``PREFETCH_DEPTH`` 48
     - +30.7
     - 0.0
     - +19.3
     - not run
     - not run
     - 46,852
     - 52.0%

   * - c1
     - 2f226ec with ``flow/cts.tcl``
     - clock tree, repaired
     - +1.2
     - 0.0
     - +8.1 (FF)
     - not run
     - not run
     - 53,387
     - 55.3%

   * - c2
     - 72f8bf1 with the tree of 3d25058, chains in place order
     - clock tree, repaired
     - +3.1
     - 0.0
     - +16.1 (FF)
     - not run
     - not run
     - 58,332
     - 57.1%
   * - c3
     - 3d25058
     - clock tree, chains by leaf, repaired
     - +4.9
     - 0.0
     - +16.0 (FF)
     - not run
     - not run
     - 53,688
     - 55.4%
   * - g3
     - 3d25058
     - global route of c3, repaired
     - -6.7
     - -0.018
     - +10.9 (FF)
     - 0
     - not run
     - 53,725
     - 55.4%
   * - c4
     - 04d680b
     - clock tree, chains by leaf without moving functional nets
     - +4.9
     - 0.0
     - +16.0 (FF)
     - not run
     - not run
     - 53,696
     - 55.4%
   * - g4
     - 04d680b
     - global route of c4, repaired
     - -6.9
     - -0.019
     - +10.9 (FF)
     - 0
     - not run
     - 53,732
     - 55.4%
   * - r4
     - 04d680b with the route, ECO and finish stages of 942953e
     - detailed route, extracted, finished
     - +18.7
     - 0.0
     - +3.4 (FF)
     - 0
     - 6
     - 53,732
     - 55.4%

   * - fp5
     - r4's netlist with the floorplan of 2a2ed01
     - global route, repaired
     - +5.1
     - 0.0
     - +0.8 (FF)
     - 0
     - not run
     - 53,723
     - 52.2% placed
   * - c5
     - r4's netlist and floorplan with the tree of 4156aa2
     - global route, repaired
     - -12.9
     - -0.071
     - +8.5 (FF)
     - 0
     - not run
     - 49,351
     - not recorded
   * - e5
     - r4's routed database with the ECO of b79ce46
     - ECO round, extracted
     - +18.6
     - 0.0
     - +5.6 (FF)
     - 0
     - 6
     - 53,737
     - 55.4%

   * - g6
     - c9e554c
     - global route, repaired
     - -40.8
     - -0.762
     - -16.7 (FF)
     - 0
     - not run
     - 52,071
     - not recorded
   * - r6
     - 02b2151, ``make signoff RECORD=1``
     - detailed route, extracted; ECO stopped (DRT-1231)
     - -9.3
     - -0.036
     - -7.9 (FF)
     - 0
     - 0
     - 52,027
     - not recorded

   * - r7
     - 4dbfca6, ``make signoff RECORD=1``, run of record
     - ECO round, extracted, and ``signoff``
     - +0.1
     - 0.0
     - +2.7 (FF, signoff)
     - 0
     - 0
     - 52,114
     - 55.3%

   * - e8
     - e55ccd9, ``ECO_CLOCK=1``, on r7's ``route.odb``
     - three ECO rounds, extracted, and ``signoff``
     - +4.7
     - 0.0
     - +5.2 (signoff)
     - 0
     - 0
     - not recorded
     - not recorded
   * - c9
     - 029f199's tree stage (chain ends in a window of six leaves) on r7's
       placement
     - cts
     - -0.6
     - 0.0
     - -45.3
     - not run
     - not run
     - 50,662
     - 54.9%
   * - c10
     - 029f199's floorplan and placement, c9's tree stage
     - cts
     - +3.4
     - 0.0
     - +8.2
     - not run
     - not run
     - 50,716
     - 54.9%
   * - c11
     - 029f199
     - cts
     - +1.1
     - 0.0
     - +8.2
     - not run
     - not run
     - 50,704
     - 54.9%
   * - e12
     - 029f199's ECO stage on r7's ``route.odb``
     - two ECO rounds, extracted
     - +4.4
     - 0.0
     - +0.4
     - 0
     - 0
     - not recorded
     - not recorded

   * - r13
     - 029f199, ``make signoff RECORD=1``
     - global route, after repair; stopped in detailed routing
     - -43.5
     - -2.7
     - -39.2
     - 0
     - not run
     - 51,475
     - not recorded
   * - r14
     - 72ab482, ``make signoff RECORD=1``
     - as r13 up to global routing; stopped in detailed routing
     - -43.5
     - -2.7
     - -39.2
     - 0
     - not run
     - 51,475
     - not recorded
   * - c16
     - 49b5185, tree stage and global route on c10's placement
     - global route, after repair
     - -18.5
     - -0.1
     - -0.2
     - 0
     - not run
     - 51,332
     - not recorded
   * - r15
     - 49b5185, ``make signoff RECORD=1``, run of record of release 1.1
     - signoff (SIGNOFF PASS)
     - +3.6
     - 0.0
     - +3.3 (signoff)
     - 0
     - 0
     - 51,351
     - 55.1%
   * - s16
     - 006feaa with the weighted chain ends, tree stage on r15's ``place.odb``
     - cts
     - +0.7
     - 0.0
     - +8.0
     - not run
     - not run
     - 50,671
     - 54.8%
   * - c17
     - 006feaa with ``flow/floorplan.tcl`` placing ``clk`` from the macro
       columns
     - cts
     - +0.9
     - 0.0
     - +8.5
     - not run
     - not run
     - 50,669
     - 54.8%
   * - r18
     - 15cedf9, ``make signoff RECORD=1``, stopped at global routing
     - cts
     - -30.9
     - -1.3
     - +8.7
     - not run
     - not run
     - 52,366
     - 55.7%
   * - r19
     - 73a7d8e, ``make signoff RECORD=1`` without the port cells, stopped in
       the tree stage's repair
     - cts (before repair)
     - -163.7
     - -28.2
     - -111.7
     - not run
     - not run
     - not recorded
     - not recorded
   * - r20
     - d944686, ``make signoff RECORD=1``, stopped in the ECO's second round
       (RSZ-0074)
     - ECO round 1, routed
     - -21.0
     - -0.4
     - -0.8
     - 0
     - 1
     - 53,018
     - not recorded
   * - r21
     - d5ac1f6 with the split bound on two loads in place of four flops,
       ``make signoff RECORD=1``, stopped after the tree stage
     - cts
     - -30.9
     - -1.3
     - +8.7
     - not run
     - not run
     - 52,366
     - 55.7%
   * - e21
     - b5bf083 with placement estimates in the ECO, on r20's ``route.odb``
     - ECO round 2, routed and extracted
     - +6.7
     - 0.0
     - +8.0
     - not run
     - 0
     - not recorded
     - not recorded
   * - r22
     - 6c7cc63, fast-forwarded to 97eebd4 in the tree stage, ``make signoff
       RECORD=1``
     - finish, extracted
     - +6.0
     - 0.0
     - +8.0
     - 0
     - 0
     - 53,280
     - 56.0%
   * - r23
     - f6000e5 from r22's placement, spares stage to finish
     - finish, extracted
     - -5.1
     - -0.005
     - +7.2
     - 0
     - 0
     - 53,522
     - 56.2%
   * - e24
     - 016462f with the ECO timed on the extracted wires, on r22's
       ``route.odb``
     - ECO round 1, routed and extracted
     - +6.8
     - 0.0
     - +1.8
     - not run
     - 0
     - not recorded
     - not recorded

   * - e25
     - the ECO flow of the commit that adds its record, on r23's
       ``final.odb``
     - metal-only ECO, routed and extracted
     - -25.6
     - -0.051
     - +7.2
     - not run
     - 0
     - 53,522
     - 56.2%
   * - r25
     - the flow of the commit that adds its record, without the ECO margins,
       from r22's placement
     - global route, after repair
     - -67.3
     - -0.909
     - +14.4
     - 0
     - not run
     - 52,925
     - not recorded
   * - r26
     - the flow of the commit that adds its record, from r22's placement
     - finish, extracted (``signoff``: SIGNOFF PASS)
     - +10.0
     - 0.0
     - +9.1
     - 0
     - 0
     - 52,689
     - 56.0%
   * - e26
     - the ECO flow and patch of the commit that adds its record, on r26's
       ``final.odb``
     - metal-only ECO, routed and extracted (trial e26c)
     - +10.0
     - 0.0
     - +9.0
     - not run
     - 0
     - 52,689
     - 56.0%
   * - r27
     - 5c8e3ae, the frozen base of 1.3 (``make signoff RECORD=1``, the run
       of record)
     - finish, extracted (``signoff`` ``apc``: SIGNOFF PASS)
     - +10.0
     - 0.0
     - +9.1
     - 0
     - 0
     - 52,689
     - 56.0%
   * - r27 ECO
     - 5c8e3ae, ``make eco-handoff`` on r27's ``final.odb`` within the same
       run
     - metal-only ECO, routed and extracted (``signoff`` ``apc_eco``:
       SIGNOFF PASS)
     - +10.0
     - 0.0
     - +9.0
     - not run
     - 0
     - 52,689
     - 56.0%
   * - e28
     - the ECO flow of the commit that adds its record, on r27's
       ``route.odb``
     - timing ECO round 1, routed in one attempt and extracted
     - +3.6
     - 0.0
     - +8.1
     - not run
     - 0
     - 52,689
     - 56.0%
   * - m1
     - r27's ``final.odb`` and flow SPEF, timed at 1052.6 ps
     - routed and extracted (release 1.3), ``make endpoint-slack``
     - -113.4
     - -52.8
     - not run
     - not run
     - not run
     - 52,689
     - 56.0%
   * - t1
     - b378860 with the constraints of 8bdd8d1
     - clock tree, repaired
     - +0.1 (placement -76.5)
     - 0.0 (placement -5.9)
     - +8.5
     - not run
     - not run
     - 51,973
     - 55.7%
   * - t1b
     - t1's tree with the global-route stage of 098a6d2
     - global route, repaired in two setup passes
     - +0.7 (-210.4 before repair)
     - 0.0
     - +0.8
     - 0
     - not run
     - 53,209
     - not read
   * - t1b routed
     - the same, routed by hand with ``ROUTE_UNGATED=1``
     - detailed route, extracted, before the timing ECO
     - +3.6
     - 0.0
     - +8.6
     - 0
     - 0
     - 53,209
     - not read
   * - t2
     - 379aeb6 with the placement repair of 098a6d2
     - clock tree, repaired
     - -1.4 (placement -76.5)
     - 0.0 (placement -129.7)
     - -1.5
     - not run
     - not run
     - 53,456
     - 56.6%
   * - t3
     - 558eb80
     - clock tree, repaired
     - -2.6 (placement -39.3)
     - -0.1 (placement -34.3)
     - +7.5
     - not run
     - not run
     - 53,734
     - 56.9%
   * - t4
     - an unlanded form of 4c5a74d's prefetch repair, with 1f26fc2's constraints
     - global route, before repair
     - -274.3 (placement +1.0, tree -4.4)
     - -79.5 (placement 0.0, tree 0.0)
     - -53.4 (tree +2.8)
     - 0
     - not run
     - 54,831 (tree)
     - 57.4% (tree)
   * - t4b
     - t4's placement with the tree margin of 44fba87
     - clock tree, repaired
     - +5.2
     - 0.0
     - +2.8
     - not run
     - not run
     - 54,831
     - 57.4%
   * - t5
     - t4 with SLVT free at placement
     - place
     - -0.4
     - 0.0
     - -13.1
     - not run
     - not run
     - 51,198
     - 54.9%
   * - r28
     - 67517b4 (``make signoff``, stopped by hand in global routing)
     - global route, before repair
     - -194.6 (placement -16.6, tree -6.8)
     - -205.1 (placement -0.7, tree -0.3)
     - -71.6 (tree +3.9)
     - not read
     - not run
     - not read
     - not read
   * - t6
     - b597e73
     - clock tree, repaired
     - +11.9 (placement +3.4)
     - 0.0 (placement 0.0)
     - +8.4
     - not run
     - not run
     - 55,291
     - 58.5%
   * - r29
     - b597e73, resumed from its tree at 2c15101 with the global route of
       13db94d (record)
     - detailed route, extracted
     - -25.7 (global route -32.1, tree +11.9, placement +3.4)
     - -0.1
     - -7.6
     - 0
     - 0
     - 55,291
     - 58.5%
   * - r29, continued
     - as r29, taken on from its first ECO round by a script outside the
       repository, with no further round (record)
     - sign-off: SIGNOFF FAIL, ``electrical`` (49 pins over the 320 ps slew
       limit at SS, 43 at FF)
     - +2.8
     - 0.0
     - +5.9
     - 0
     - 0
     - 55,291 before the ECO
     - not read
   * - r30
     - 05ca151 (``make signoff RECORD=1``, stopped by hand in detailed
       routing when the ECO's slew fault was found)
     - global route
     - -32.1 (tree +11.9, placement +3.4)
     - -1.8
     - -7.7
     - 0
     - not run
     - 55,291
     - 58.5%
   * - t7
     - ce06fe1, the ECO only, on a copy of r29's detailed route (record)
     - timing ECO, third round judged on extracted wires
     - +5.9
     - 0.0
     - +8.1
     - 0
     - 0
     - 55,291 + 95
     - not read
   * - r31
     - ce06fe1 (``make signoff RECORD=1``, the run of record of release
       1.4, record)
     - sign-off: SIGNOFF PASS, extracted
     - +5.2 (ECO judged +5.9, detailed route -25.7, global route -32.1,
       tree +11.9, placement +3.4)
     - 0.0
     - +7.9
     - 0
     - 0
     - 55,386
     - 58.5%

Records: ``p1_p2_prefetch_loop.rst``, ``p3_loops_cut.rst``,
``c1_first_tree.rst``, ``c2_c3_tree_and_chains.rst``, ``r4_first_route.rst``,
``b5_version_wrap_and_hint_stream.rst``, ``s5_register_names.rst``,
``fp5_ir_and_macro_gap.rst``, ``c5_tree_slew_hold.rst``, ``e5_incremental_eco.rst``,
``h1_views.rst``, ``r6_run_of_record.rst``, ``r7_run_of_record.rst``,
``e8_clock_eco.rst``, ``c11_clock_root_chain_ends.rst``,
``e12_eco_rounds.rst``, ``r15_run_of_record.rst``,
``s16_flow_sta_against_signoff.rst``, ``c17_clock_pin_by_query.rst``,
``h2_views_derates.rst``, ``pw1_power_estimate.rst``, ``r18_r19_tree_splits.rst``,
``r20_gated_srams.rst``, ``e21_eco_estimates.rst``, ``r22_run_of_record.rst``,
``r23_spares_and_eco_trial.rst``, ``e24_eco_extracted_wires.rst``,
``e25_eco_trial_routed.rst``, ``r25_r26_frozen_base_candidate.rst``,
``e26_eco_trials_on_r26.rst``, ``r27_run_of_record.rst``,
``e28_eco_route_cut_wires.rst``, ``m1_r27_at_950mhz.rst``,
``t1_t3_950mhz_trials.rst``, ``t4_t6_repaired_rtl_trials.rst``,
``r29_first_full_layout.rst``, ``t7_eco_slew_split.rst``, ``r31_run_of_record.rst``.
