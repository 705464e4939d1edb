Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with
the long-life derates, 5% OCV and 30 ps of setup uncertainty, from OpenROAD's
placement-based parasitic estimate unless the stage says otherwise. Hold is
with ideal clocks before the clock tree. Area is standard cells without
macros, from the placed database. Overflow is from the global router and DRC is the detailed router's marker
count.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - cd622a4 and the top of 0d6148a
     - detailed placement, no timing repair
     - -402
     - -57.4
     - -9
     - not routed
     - not routed
     - 7,869
     - ``r01_first_placement.rst``
   * - r02
     - c8efa02
     - detailed placement, no timing repair
     - -138
     - -7.1
     - -9
     - not routed
     - not routed
     - 7,460
     - ``r02_rtl_pipelining.rst``
   * - r03
     - c8801d8
     - detailed placement with port buffers and setup repair
     - +20 (met)
     - 0
     - +17
     - not routed
     - not routed
     - 7,630
     - ``r03_placement_repair.rst``
   * - r04
     - 7df430c
     - routed, extracted, GDS; signoff timing and layout
     - -122 (signoff)
     - -1.28
     - -42 at FF (signoff)
     - 0
     - 4
     - 8,467
     - ``r04_first_routing.rst``
   * - r05
     - 838ac53
     - detailed placement after the floorplan fix
     - +21 (met)
     - 0
     - not read
     - not routed
     - not routed
     - 7,828
     - ``r05_floorplan_bands.rst``
   * - r06
     - a25df94
     - global route with repair; stopped in hold repair
     - -34.8 (global route)
     - -0.52
     - -73.5 at FF
     - 0
     - not routed
     - not read
     - ``r06_route_repair.rst``
   * - r07
     - 5733819 (flow at 37137c5)
     - own clock tree, routed, ECO repair; clock parasitics lost to net names
     - -160.6 (routed, extracted)
     - -2.90
     - -13.0 at FF
     - 0
     - 0 (route), 0 (ECO)
     - not read
     - ``r07_clock_tree.rst``
   * - r08
     - 5733819 (flow at ad5e352)
     - ``make signoff`` from an empty flow folder: GDS, views, sign-off, own checks
     - -38.5 (sign-off)
     - -0.047
     - -42.1 at SS, shift (scan_in)
     - 0
     - 0 (route), 1,027 (ECO)
     - 8,296
     - ``r08_clean_signoff.rst``
   * - r09
     - 5733819 (flow at 1f1c81c)
     - two ECO rounds on the routed database of r08, final extraction
     - +4.1 (sign-off: setup passes)
     - 0
     - -42.1 at SS, func and shift (scan_in)
     - not rerun
     - 0 (ECO rounds)
     - 8,892
     - ``r09_eco_rounds.rst``
   * - r10
     - 5733819 (flow at 29313fb)
     - r08's clock tree through repair on global routes and routing; ECO stopped after its first repair
     - -46.8 (routed, extracted)
     - -0.198
     - -2.5 at FF, func
     - 0
     - 0 (route)
     - not read
     - ``r10_global_route_repair.rst``
   * - r11
     - 5733819 (flow at 9af8f59)
     - ``make signoff``: repair on global routes in one round, ECO at a 30% slew margin
     - -15.3 (sign-off)
     - -0.064
     - -15.0 at SS, shift (apb_rst_n)
     - 0
     - 0 (route), 1,959 then 0 (ECO rounds)
     - 9,061
     - ``r11_signoff_global_route_repair.rst``
   * - r12
     - 5733819 (flow at 3ec979f)
     - ``make signoff``: three repair rounds on global routes, ECO at 15%; release 1.0
     - -3.8 (sign-off)
     - -0.014
     - -15.4 at SS, shift (apb_rst_n)
     - 0
     - 0 (route), 0 (ECO rounds)
     - 8,595
     - ``r12_release.rst``

   * - r13a
     - 431d122
     - synthesis and detailed placement with the share engine's totals register
     - +21.8 (placed)
     - 0
     - not read
     - not routed
     - not routed
     - 7,946
     - ``r13_trials.rst``
   * - r13b
     - 5733819 (r12's netlist)
     - floorplan with rows before the wheel's pins, to detailed placement
     - +21.1 (placed)
     - 0
     - not read
     - not routed
     - not routed
     - 7,965
     - ``r13_trials.rst``
   * - r13c
     - 5733819 (r12's placement)
     - tree cut at the macro columns; clock nets routed alone and extracted
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``r13_trials.rst``
   * - r13d
     - 5733819 (r12's databases)
     - shift-mode hold on r12's global route and on its first ECO database
     - not read
     - not read
     - -13.7 to +24.4 at SS, shift (global route); -16.5 to +5.1 at FF, shift (ECO)
     - 0
     - 0 (ECO round)
     - not read
     - ``r13_trials.rst``
   * - r13e
     - 5733819 (r12's databases)
     - second ECO round with drivers sized on the extracted slew
     - -4.0 (ECO extraction)
     - -0.016
     - +4.9 at FF, func
     - 0
     - 0 (ECO round)
     - 8,712
     - ``r13_trials.rst``
   * - r13f
     - 5733819 (r12's final database)
     - skew check over the timing paths
     - not read
     - not read
     - not read
     - not routed again
     - not routed again
     - 8,595
     - ``r13_trials.rst``
   * - r13g
     - 5733819 (r12's tree)
     - trunks routed behind a blockage of M2 to M5; clock nets routed first
     - not read
     - not read
     - not read
     - not read
     - 17 (trunk route), 21 (clock route)
     - not read
     - ``r13_trials.rst``
   * - r13h
     - 5733819 (r12's netlist)
     - r13b's floorplan and r13c's tree through global-route repair and routing
     - +11.7 (global route)
     - 0
     - -2.1 at FF, func (global route)
     - 0
     - 0 (route)
     - 8,660
     - ``r13_trials.rst``
   * - r14
     - 431d122 (flow at d29fb25)
     - ``make signoff`` with the totals register; stopped in the first ECO round
     - -87.9 (routed, extracted)
     - -18.4
     - +0.6 at FF, func (routed)
     - 0
     - 0 (route)
     - not read
     - ``r14_totals_netlist.rst``
   * - r15
     - 431d122 (flow at 266f390)
     - ``make signoff`` with the new trunk stage; stopped in routing
     - -88.3 (global route)
     - -18.2
     - -1.5 at FF, func (global route)
     - 0
     - not routed
     - not read
     - ``r15_trunk_stage_rebuild.rst``
   * - r16
     - 5733819 (flow at b1ee4d3)
     - ``make signoff``: every r13 fix but the totals register; release 1.1
     - +17.4 (sign-off)
     - 0
     - +5.4 at FF (sign-off, both modes)
     - 0
     - 0 (route), 0 (ECO rounds)
     - 8,626
     - ``r16_release.rst``
   * - r17a
     - 5733819 (r16's routed database)
     - M9 straps at 5.4 um added to r16's routed database; sign-off ``ir`` only
     - as r16
     - as r16
     - as r16
     - as r16
     - as r16
     - 8,626 (r16)
     - ``r17_trials.rst``
   * - r17b
     - 5733819 (r16's clock tree database)
     - trunk stage with the stripe clearance and windows on access points, global route and its repair
     - +17.0 (global route)
     - 0
     - +4.4 at FF (global route)
     - 0
     - 0 (trunk route)
     - not read
     - ``r17_trials.rst``
   * - r17c
     - 5733819 (r16's clock tree database)
     - trunk stage with 0.12 um windows, stopped in the trunk route
     - not read
     - not read
     - not read
     - not routed
     - 2,436 (trunk route, round 7)
     - not read
     - ``r17_trials.rst``
   * - r17d
     - 5733819 (r16's clock tree database)
     - trunk stage with a second route of the stray trunks
     - not read
     - not read
     - not read
     - not routed
     - 0 (trunk route)
     - not read
     - ``r17_trials.rst``
   * - r17e
     - 5733819 (r17b's databases)
     - routing stage with the trunks held
     - not read
     - not read
     - not read
     - 0
     - 0 (route)
     - not read
     - ``r17_trials.rst``
   * - r17f
     - 5733819 (r17b's databases)
     - routing stage of r16, without the hold
     - not read
     - not read
     - not read
     - 0
     - 0 (route)
     - not read
     - ``r17_trials.rst``
   * - r17g
     - 5733819 (r17e's routed database)
     - first ECO round with the trunks held
     - +16.0 (ECO extraction)
     - 0
     - +4.1 at FF, func
     - 0
     - 0 (ECO round)
     - not read
     - ``r17_trials.rst``
   * - r17h
     - 5733819 (r17b's trunk database, then r16's clock tree database)
     - stray trunks routed again in a third session of the trunk stage
     - not read
     - not read
     - not read
     - not routed
     - 0 (trunk route and stray route)
     - not read
     - ``r17_trials.rst``
   * - r18
     - 5733819 (flow at e9f9e4b)
     - ``make signoff`` with the trunks held through the signal route, stopped in sign-off
     - +23.2 (sign-off)
     - 0
     - +4.9 at FF (sign-off, both modes)
     - 0
     - 0 (router), 347 (sign-off's routing check)
     - not read
     - ``r18_held_trunks.rst``
   * - r19
     - 5733819 (flow at 564fce8)
     - ``make signoff`` with the third trunk session as well, stopped in its first ECO round
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not read
     - ``r18_held_trunks.rst``
   * - r20
     - 5733819 (flow at fe9d8bd)
     - ``make signoff``: new grid and trunk stage; release 1.2
     - +25.2 (sign-off)
     - 0
     - +3.3 at FF, shift (sign-off)
     - 0
     - 0 (route), 713 then 0 (ECO rounds)
     - 8,601
     - ``r20_release.rst``
   * - r21a
     - 5733819 (r20's 5_5_eco.odb)
     - trunk repair stage alone
     - not read
     - not read
     - not read
     - not routed again
     - 0 new (router check), 0 (sign-off's routing)
     - not read
     - ``r21_trials.rst``
   * - r21b
     - b38ac76 (revision tie cells)
     - global route, stopped with GRT-0232 after repair; 9 ps hold margin from the tree on
     - -274.9 (global route)
     - -103.9
     - -3.2 at FF
     - 0 before repair
     - not routed
     - not read
     - ``r21_trials.rst``
   * - r21c
     - 5775b61 (revision tie cells)
     - global route, stopped: 5 ps hold margin in the stages
     - -304.8 (global route)
     - -115.6
     - -6.4 at FF
     - 0 before repair
     - not routed
     - not read
     - ``r21_trials.rst``
   * - r21d
     - 2714e0f (revision tie cells)
     - global route with routability-driven global placement, stopped
     - -271.1 (global route)
     - -85.4
     - -6.7 at FF
     - 0 before repair
     - not routed
     - not read
     - ``r21_trials.rst``
   * - r22
     - 5733819 (flow at 5985318, final stage at e170594)
     - ``make signoff``: spares, 9 ps hold margin in the ECO, trunk repair; release 1.3
     - +11.0 (sign-off)
     - 0
     - +9.0 at FF, both modes (sign-off)
     - 0
     - 1 after the second ECO round, 0 after the final reroute
     - 8,833
     - ``r22_release.rst``
   * - r23
     - e170594 with eco/skip_seen.patch, on r22's build
     - ``make eco-signoff``: metal-only change of release 1.4
     - -47.0 (ECO stage, new path)
     - not read
     - +8.6 at FF (ECO stage)
     - 0
     - 0 (ECO route)
     - 8,833 (no cell added)
     - ``r23_metal_eco.rst``
   * - r24
     - 5733819 (flow at 0a9ebcd)
     - ``make signoff``: slew round after the ECO rounds, route retry in a new session; stopped in the trunk repair on 5 added markers
     - +9.6 (slew round, extracted)
     - 0
     - +8.9 at FF (slew round, func)
     - 0
     - 0 after the slew round, 5 added by the trunk repair
     - 13,451 with the macros (flow report)
     - ``r24_release.rst``
   * - r25
     - 5733819 (flow at 0a9ebcd, trunk repair and later at 83b4c4a)
     - ``make gds views`` from the trunk repair on, on a copy of r24's build, then sign-off and the own checks: release 1.3, development
     - +9.6 (sign-off)
     - 0
     - +9.3 at FF, both modes (sign-off)
     - 0
     - 5 added by the trunk repair, 0 after the final reroute
     - 8,833
     - ``r25_base_from_trunk_repair.rst``
   * - r26
     - 645adc0 with eco/skip_seen.patch, on a copy of r25's build
     - ``make eco-signoff``: metal-only change of release 1.4 on the read mux's value side, development
     - +51.2 (new path, ECO stage); +9.6 over the block (sign-off)
     - 0
     - +38.1 at FF, both modes (new path); +9.3 over the block (sign-off)
     - 0
     - 0 (ECO route)
     - 8,833 (no cell added)
     - ``r26_metal_eco.rst``
   * - r27
     - 5733819 (flow at 4c9d095)
     - ``make signoff`` from an empty build folder in a clean clone: release run of 1.3, SIGNOFF PASS, ``--release`` PASS
     - +9.6 (sign-off)
     - 0
     - +9.3 at FF, both modes (sign-off)
     - 0
     - 5 added by the trunk repair, 0 after the final reroute
     - 8,833
     - ``r27_release.rst``
   * - r28
     - 4c9d095 with eco/skip_seen.patch, on r27's build
     - ``make eco-signoff`` in r27's clone: release run of 1.4, SIGNOFF PASS
     - +51.2 (new path, ECO stage); +9.6 over the block (sign-off)
     - 0
     - +38.1 at FF, both modes (new path); +9.3 over the block (sign-off)
     - 0
     - 0 (ECO route)
     - 8,833 (no cell added)
     - ``r28_eco_release.rst``
   * - r29
     - 5733819 (flow at 4c9d095 with the track plugs), on a copy of r25's ``5_6_slew.odb``
     - trunk repair with ``TRUNK_PLUGS=1``, final stage, trunk and clock slew checks, sign-off timing group
     - +9.6 (sign-off timing)
     - 0
     - +9.3 at FF, both modes (sign-off timing)
     - 0
     - 69 added by the trunk repair, 0 after the final reroute
     - 8,833
     - ``r29_trunk_plugs.rst``
   * - r30
     - 5733819 (flow at 9875295, track plugs on)
     - ``make signoff`` from an empty build folder in a clean clone: release run of 1.5, SIGNOFF PASS, ``--release`` PASS, every own check passed
     - +9.6 (sign-off)
     - 0
     - +9.3 at FF, both modes (sign-off)
     - 0
     - 69 added by the trunk repair, 0 after the final reroute
     - 8,833
     - ``r30_release.rst``
   * - r31
     - 0895fcf with eco/skip_seen.patch, on r30's build
     - ``make eco-signoff`` in a clone at 0895fcf: release run of 1.6, SIGNOFF PASS
     - +51.2 (new path, ECO stage); +9.6 over the block (sign-off)
     - 0
     - +38.1 at FF, both modes (new path); +9.3 over the block (sign-off)
     - 0
     - 0 (ECO route)
     - 8,833 (no cell added)
     - ``r31_eco_release.rst``
   * - r32
     - netlist of b38ac76 (case A) and 5733819 (case B), flow with unit regions
     - unit regions in global placement, to the first global route, which overflowed in both cases (GRT-0116)
     - -104.9 (A), -74.5 (B), after detail placement
     - -24.3 (A), -9.7 (B)
     - not reached
     - 26,940 (A), 20,913 (B)
     - not routed
     - 9,494 (A), 9,543 (B); r27 7,996 at the same stage
     - ``r32_unit_regions.rst``
   * - r33
     - 5733819 (a), b38ac76 (b) and 5440d4b (c, release 2.0), flow with the placement seed
     - global placement from release 1.5's flops, to the global route and its repair; no overflow on any netlist, 438, 439 and 439 flops outside their regions
     - -22.4 (a), -41.0 (b), +5.5 (c), after the global route's repair
     - -0.06 (a), -2.63 (b), 0 (c)
     - +5.0 at FF, each case, with hold repaired in the last round
     - 0
     - not routed
     - 7,980 (a), 7,942 (b), 8,034 (c); r27 7,996
     - ``r33_placement_seed.rst``
   * - r34
     - 5440d4b (release 2.0), flow of 6cafae5 with the final stage's two changes
     - r33's case (c) from its global route to the final database, GDS and views; sign-off passed every check but rebuilt
     - +18.8 at SS (sign-off)
     - 0
     - +8.8 at FF (sign-off)
     - 0
     - 0 (router), 0 beyond the stock rules (sign-off DRC)
     - 8,857 (final)
     - ``r34_release_2_0_trial.rst``
   * - r35
     - 5440d4b (release 2.0), flow at a52d2e6; views committed at 8214555
     - ``make signoff`` from an empty build folder in a clean clone: release run of 2.0, every stage as in r34; rebuilt failed on release 1.5's views alone, then ``--release`` at 8214555 SIGNOFF PASS (30 passed), every own check passed
     - +18.8 at SS (sign-off)
     - 0
     - +8.8 at FF, both modes (sign-off)
     - 0
     - 304 added by the trunk repair, 0 after the final reroute
     - 8,857 (final)
     - ``r35_release.rst``
   * - r35 power
     - 5440d4b (release 2.0), on r35's sign-off power run
     - power by group on the sign-off workload (``make power-breakdown``): 24.2 of 58.7 mW in the ten SRAM clock pins
     - as r35
     - as r35
     - as r35
     - as r35
     - as r35
     - as r35
     - ``r35_power.rst``
   * - r36
     - da5acee (SRAM clock gates)
     - global route, clean clone; stopped there: ABC mapped the netlist anew and 211 endpoints missed
     - -66.0 after the global route's repair
     - -6.84
     - +5.0 at FF
     - 0
     - not routed
     - not read
     - ``r36_gated_global_route.rst``
   * - r37
     - 0edfab1 (gates and the residual in one subtraction)
     - global route, clean clone; 49 endpoints from the multiplier into the share engine's update registers missed
     - -21.2 after the global route's repair
     - -0.34
     - +5.0 at FF
     - 0
     - not routed
     - not read
     - ``r37_residual_global_route.rst``
   * - r38
     - e27d241 (update and spill registers left out of the seed)
     - global placement on r37's synthesis; stopped there, since the placer pulled the registers further east
     - -61.2 at global placement, before repair
     - -3.39
     - not read
     - not routed
     - not routed
     - not read
     - ``r39_release_2_1_trial.rst``
   * - r40
     - ea0ec0f (the arrival window's word moved in the seed as well)
     - global route on r37's synthesis: every bar of the stage met; then to the first ECO round, with the SRAM clock nets unrouted
     - +19.1 after the global route's repair, +7.8 after the first ECO round (extracted)
     - 0
     - +5.0 at FF
     - 0
     - not read
     - not read
     - ``r40_window_word_global_route.rst``
   * - r39
     - 2e378da (gates, residual, output-port registers seeded in the south band)
     - sign-off, from global placement on r37's synthesis: SIGNOFF FAIL on setup (one path), eight unrouted SRAM clock nets, and 2.0's views and record; power 42.04 mW, goal met
     - -1.9 at SS (sign-off)
     - -0.002
     - +8.8 at FF (sign-off)
     - 0
     - 208 added by the trunk repair, 0 after the final reroute
     - 8,867 (final)
     - ``r39_release_2_1_trial.rst``
   * - r41
     - 60e910b (SRAM gate nets with plain names)
     - global route, on r40's placement: all ten SRAM clock nets got guides at the trunk stage
     - +19.1 after the global route's repair
     - 0
     - +5.0 at FF
     - 0
     - not routed
     - not read
     - ``r40_window_word_global_route.rst``
   * - r42
     - dceeb0c (release 2.1), views committed at 9bcfc7a
     - ``make signoff`` from an empty build folder in a clean clone: release run of 2.1; rebuilt failed on release 2.0's views alone, then ``--release`` at 9bcfc7a SIGNOFF PASS (30 passed), every own check passed; power 42.04 mW (estimate), goal 52.8 mW met
     - +6.6 at SS (sign-off)
     - 0
     - +8.5 at FF, both modes (sign-off)
     - 0
     - 251 added by the trunk repair, 0 after the final reroute
     - 8,847 (final)
     - ``r42_release.rst``
   * - r43
     - 3c3747c (release 3.0), started first at 1cd6de7
     - ``make signoff`` from an empty build folder in a clean clone: stopped in the first ECO round to free the cores for trial r44, no sign-off; the start at 1cd6de7 was stopped at 57.59% starting utilization
     - -48.7 at SS (first detailed route, extracted); -34.8 after the global route's repair
     - -0.346
     - +2.2 at FF (detailed route)
     - 0
     - 0 after the first detailed route
     - not read
     - ``r43_release_3_0.rst``
   * - r44
     - bfe5e94 (incast count in two cycles)
     - detailed route, in a clean clone of 0dcca71 with the change; 0 DRC, not extracted
     - +9.1 after the global route's repair
     - 0
     - +5.0 at FF
     - 0
     - 0 (detailed route)
     - not read
     - ``r44_incast_global_route.rst``
   * - r45
     - e5b7d7b (idle check, budget rule, ``IN_WHEEL`` of listed senders)
     - global route, in a copy of the working tree with e5b7d7b's RTL and flow scripts
     - +19.9 after the global route's repair
     - 0
     - +5.0 at FF
     - 0
     - not routed
     - not read
     - ``r45_idle_check_global_route.rst``
   * - r46
     - 245e135 (release 3.0, the RTL of e5b7d7b)
     - ``make signoff`` from an empty build folder in a clean clone, continued by ``make gds views`` at the same commit: both ECO rounds and the slew round routed with 0 markers, trunk repair with 0 trunks left off M6 and M7; continued at 3b7b599 and stopped in the final stage, no sign-off. The SLVT swap stage of e41761a, tried on the second ECO round's database, read +5.9
     - -4.1 at SS after the second ECO round and the slew round; -1.6 after the first; -18.6 on the first detailed route, at ``u_sched.batch_mask[10]``; +19.9 after the global route's repair
     - -0.009
     - +6.6 at FF after the slew round
     - 0
     - 0 (first detailed route, both ECO rounds and the slew round)
     - not read
     - ``r46_release_3_0.rst``
   * - r47
     - b66479c (release 3.0)
     - ``make signoff`` from an empty build folder in a clean clone; both ECO rounds routed with 1 router marker each, stopped in the slew round and not continued, since release 3.0's RTL changed at 3be3368; no sign-off
     - +17.4 at SS after the second ECO round; +11.9 after the first; -13.5 on the first detailed route, at ``u_sched.batch_mask[15]``; +20.3 after the global route's repair
     - 0
     - +8.4 at FF after the second ECO round
     - 0
     - 0 on the first detailed route, 1 after each ECO round
     - 13,972 (first ECO round)
     - ``r47_release_3_0.rst``
   * - r48
     - 3be3368 (parked bitmap); the three synthesis attempts also at b66479c
     - placement of 3be3368 with the committed flow; floorplans of the three attempts, of which relaxed area recovery was placed and the freed xp cells crashed in global placement
     - +14.4 at 3be3368 (``init_done`` to an arrival bank's write-back entry); +23.4 for relaxed area recovery at b66479c
     - 0
     - +15.9
     - not routed
     - not routed
     - 14,215
     - ``r48_utilization_attempts.rst``
   * - r49
     - 3be3368 (release 3.0, parked bitmap)
     - ``make signoff`` at 1c886ab from an empty build folder in a clean clone; clock tree and trunk stage done, in the global router's extra iterations to remove overflow (34 of 50) at this record; no sign-off yet
     - -44.9 after the clock tree, at ``u_arrival.u_arrival_bank[2].u_ctrl.entry[19]`` from ``init_done``; +14.4 after placement
     - -0.076
     - +5.0 at FF after the clock tree
     - not routed yet
     - not routed yet
     - 14,726 (clock tree)
     - ``r49_release_3_0.rst``
