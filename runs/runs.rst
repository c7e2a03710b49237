Blackfish-VPC runs
==================

One row per run that decided something. Stage reached, setup WNS (worst slack in brackets), TNS
and worst hold at SS are in ps with ideal clocks until a clock tree is
built; overflow and DRC count come with routing. Runs marked "working tree"
were made between commits; their RTL is described in the record.

.. list-table::
   :header-rows: 1
   :widths: 6 13 16 8 8 8 8 8 12 21

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - working tree
     - synthesis, 1 to 3 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,636 with scan (2 lanes)
     - r01_trial_synthesis.rst
   * - S2
     - 9221dce
     - synthesis, 1 to 3 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,713 with scan (2 lanes)
     - r01_trial_synthesis.rst
   * - P1
     - working tree
     - global placement
     - -260
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r02_first_placement.rst
   * - P2
     - working tree
     - global placement
     - -109
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r02_first_placement.rst
   * - P3
     - working tree
     - detailed placement
     - +55.8
     - 0
     - +12.2
     - n/a
     - n/a
     - 18,537 placed
     - r02_first_placement.rst, r03_ir_placed.rst
   * - B1
     - 253341a
     - bench, 9 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r04_clip_latency.rst
   * - M1
     - 3d59d88
     - mutants, 25 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r05_mutants.rst
   * - M2
     - fa1d99a
     - mutants, 29 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r05_mutants.rst
   * - P4
     - 73fa971
     - detailed placement
     - 0 (+60.1)
     - 0
     - +12.2
     - n/a
     - n/a
     - 18,567 placed
     - r03_ir_placed.rst, r06_placed_trial.rst
   * - P5
     - 9abfe28
     - detailed placement
     - 0 (+52.6)
     - 0
     - +12.2
     - n/a
     - n/a
     - 18,567 placed
     - r06_placed_trial.rst
   * - C1 to C3
     - working tree
     - clock tree on P5's placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r07_clock_taps.rst
   * - B2
     - e667dd7
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r08_first_full_pass.rst
   * - F1, placed
     - e667dd7
     - detailed placement, chains stitched
     - 0 (+63.3)
     - 0
     - -8.7 (ideal)
     - n/a
     - n/a
     - 18,076 placed
     - r08_first_full_pass.rst
   * - F1, tree
     - e667dd7
     - clock trees and repair
     - 0 (+12.5)
     - 0
     - +18.4, FF +4.4
     - n/a
     - n/a
     - n/a
     - r08_first_full_pass.rst
   * - F1, global route
     - e667dd7
     - global routing and repair
     - 0 (+3.5)
     - 0
     - +10.0
     - 0
     - n/a
     - n/a
     - r08_first_full_pass.rst
   * - F1, routed
     - e647773
     - detailed routing, GDS, sign-off started
     - -33.7
     - -43.3
     - +7.9, FF -2.6
     - 0
     - 0 (router)
     - n/a
     - r08_first_full_pass.rst
   * - F1R
     - e511569
     - sign-off of F1 on record, both modes; flat sta
     - -33.7
     - -43.3
     - +7.9, FF -2.6
     - 0
     - 0
     - 14,766 (cells)
     - r09_signoff_record.rst
   * - F2, tree
     - 980ea9b
     - clock trees and repair (build of its own)
     - 0 (+11.2)
     - 0
     - +15.0 (repair)
     - n/a
     - n/a
     - n/a
     - r10_second_pass.rst
   * - F2, global route
     - 980ea9b
     - global routing and repair
     - 0 (+20.3)
     - 0
     - +15.0 (repair)
     - 0
     - n/a
     - n/a
     - r10_second_pass.rst
   * - F2P
     - 980ea9b
     - detailed routing, GDS; sign-off of slack, electrical, clocks, rtl
     - 0 (+18.1)
     - 0
     - +19.2, FF +7.4
     - 0
     - 0 (router)
     - n/a
     - r10_second_pass.rst
   * - F2D
     - 980ea9b
     - first two detailed-routing passes of F2 again, violations mapped
     - n/a
     - n/a
     - n/a
     - 0
     - 3,805 (router, after pass 2)
     - n/a
     - r11_closure_analysis.rst
   * - F2T
     - working tree
     - tree stage on F2's placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r11_closure_analysis.rst
   * - F3, tree
     - 3c243a2
     - clock trees, tree stage and repair (clean checkout)
     - 0 (+20.5)
     - 0
     - +15.0 (repair)
     - n/a
     - n/a
     - 47% placed
     - r12_third_pass.rst
   * - F3, global route
     - 3c243a2
     - global routing and repair
     - 0 (+20.1)
     - 0
     - +15.0 (repair)
     - 0
     - n/a
     - n/a
     - r12_third_pass.rst
   * - F4
     - 062853f
     - placement (region fix), floorplan check and fault run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 45.4% placed
     - r12_third_pass.rst
   * - F3, routed
     - 3c243a2
     - detailed routing, fill, GDS; the flow's routed timing (no sign-off run)
     - 0 (+5.0)
     - 0
     - +6.7, FF +9.1
     - 0
     - 0 (router)
     - n/a
     - r12_third_pass.rst
   * - F3S
     - 3c243a2
     - sign-off run of F3, cut off before its last groups
     - 0 (+5.0)
     - 0
     - +6.1, FF +9.6
     - 0
     - not reached
     - n/a
     - r12_third_pass.rst
   * - F3R
     - 3c243a2
     - sign-off groups rtl, ir, drc, power, gatesim, mutants, routing of F3
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (drc deck)
     - n/a
     - r13_fourth_pass.rst
   * - F3O
     - 3c243a2
     - own checks on F3's routed level (clock report, scan shift, Vt, latency)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r13_fourth_pass.rst
   * - E5
     - e3dd5ba on F3
     - late change's round on F3's routed level, stopped in detailed routing
     - 0 (+5.0)
     - 0
     - +10.9, FF +5.8
     - n/a
     - not reached
     - n/a
     - r13_fourth_pass.rst
   * - F6a, F6b, F6c
     - working tree
     - placement: padding; padding and region spread; both, spread timing-driven
     - +21.0, -52.3, +50.7
     - 0, -3,583, 0
     - n/a
     - n/a
     - n/a
     - 45.40% placed (F6c)
     - r13_fourth_pass.rst
   * - F5
     - f049b4f
     - clean make signoff to GDS (routing 3 h 09 min); sign-off F5S from 834673b
     - -14.5 (F5S)
     - -48.6
     - +9.4
     - 0
     - 0 (28,732 after the first pass)
     - n/a
     - r13_fourth_pass.rst
   * - R1
     - f31f2d6 on F5
     - make repair, every net open to the router; stopped by DRT-1231 after 112 min
     - +12.4 (placement estimate on 25 nets)
     - 0
     - +9.4 (FF)
     - n/a
     - 404 after the second pass
     - n/a
     - r14_fifth_pass.rst
   * - R2 to R5
     - working tree on F5
     - make repair with the other nets held: R2 routed in 19 min (0 violations) and crashed writing access points; R3 to R5 stopped at the next trap
     - as R1
     - 0
     - as R1
     - n/a
     - 0 (R2)
     - n/a
     - r14_fifth_pass.rst
   * - R6, R7
     - 6aacfdb on F5; R7 with exact held ends
     - make repair with the other nets held, cell pins disconnected; stopped in routing
     - as R1
     - 0
     - as R1
     - n/a
     - 2 to 7 from the ninth pass (R6, to its 54th); R7 the same through its eighth
     - n/a
     - r14_fifth_pass.rst
   * - R8 to R11
     - working tree on F5; R10 and R11 30a4217
     - make repair with held nets opened: R8 by nearness before routing (6,647 nets), R10 in tries after 12 passes; R11 cut off with the machine
     - as R1
     - 0
     - as R1
     - n/a
     - R8: 11,479 after the first pass; R10: 2 after the first try, second try stopped (DRT-0218)
     - n/a
     - r15_sixth_pass.rst
   * - F7
     - 30a4217
     - clean make signoff to GDS (routing 58 min); sign-off F7S in the same target, F7R with --record
     - +10.3 (F7S)
     - 0
     - +9.8 (FF +4.6)
     - 0
     - 0 (24,832 after the first pass)
     - 14,467 cells
     - r15_sixth_pass.rst
   * - EC1
     - 967db83
     - coverage of the patched sources (``make eco-coverage``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r16_full_route_eco.rst
   * - CI8
     - 76e6969
     - ``.ci/run`` on a clean clone, beside F8: 11 passed, 43 min 32 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r16_full_route_eco.rst
   * - F8
     - 078c6be
     - clean ``make signoff-frozen`` to GDS (detailed route 1 h 56 min); sign-off F8S with --record
     - +10.3 (F8S)
     - 0
     - +9.8 (FF +4.6)
     - 0
     - 0 (24,832 after the first pass)
     - as F7
     - r16_full_route_eco.rst
   * - E8
     - 1dc611a on F8
     - late change: round, then the flow's route of every signal net (detailed route clean; fill and final stages cut off by the stop)
     - +10.3 (round)
     - 0
     - +9.8 (FF +4.6, round)
     - 0
     - 0 (26,396, 3,801, 2,474, 47, 2, 2 and 0 after the passes)
     - 2,540 cells added, 1,307 removed
     - r16_full_route_eco.rst
   * - E8S
     - 1dc611a on F8
     - sign-off command on E8's finished level: SIGNOFF FAIL, 18 groups passed (281 names shared by a net and a cell; 16 pins over the slew limit at FF)
     - +1.8
     - 0
     - +8.7 (FF +1.5)
     - 0
     - 0
     - n/a
     - r17_eco_signoff.rst
   * - E9
     - 926cfdc on F8
     - late change: round, the flow's route of every signal net (detailed route 1 h 33 min at 12 threads), final stages and GDS
     - +10.3 (round)
     - 0
     - +9.8 (FF +4.6, round)
     - 0
     - 0 (27,154, 3,945, 2,553, 118, 2, 1, 1 and 0 after the passes)
     - 2,525 cells added, 1,307 removed, 7 resized
     - r17_eco_signoff.rst
   * - E9S
     - 926cfdc on F8
     - sign-off command on E9 with --record: SIGNOFF PASS vpc_eco, 29 groups
     - +13.6
     - 0
     - +8.4 (FF +4.0)
     - 0
     - 0
     - 14,657.2 cells
     - r17_eco_signoff.rst
   * - F9
     - 342238d (926cfdc before its late-change part)
     - release run, clean ``make signoff``: through global route at 8 threads (883,099 um, as F8), held at its detailed route for E9, stopped at the session's end
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - as F8
     - r17_eco_signoff.rst
   * - CI9
     - 0468015
     - ``.ci/run`` on a clean clone, idle machine: 13 passed, 37 min 54 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r17_eco_signoff.rst
   * - F10
     - cc26dac (F9's build; 6423e43 from GDS on)
     - release run, ``make finish NUM_CORES=8`` from global route (stages to the clock tree kept from F9 by content): detailed route 2 h 13 min, the same violations pass by pass, wire and vias as F8
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (24,832, 3,148, 1,772, 43, 3, 3 and 0 after the passes)
     - as F8
     - r18_release.rst
   * - F10S
     - 6423e43 on F10
     - sign-off command on F10 with --record (``make signoff-run``, keyed): SIGNOFF PASS vpc, 28 groups, runs/signoff.csv unchanged
     - +10.3
     - 0
     - +9.8 (FF +4.6)
     - 0
     - 0
     - 14,466.8 cells
     - r18_release.rst
   * - CI10
     - 6423e43
     - the verification half of ``make ci`` (model, lock, bench, latency, mutants, coverage, eco-bench, eco-latency, eco-coverage) on a clean clone with an empty HOME, beside F10S: all passed, 8 min; the flow half not run (its inputs unchanged since CI9)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r18_release.rst
   * - E10
     - 6423e43 on F10
     - release run, late change: ``make eco-synth``, ``eco-patched``, ``eco-routed`` (detailed route 1 h 31 min at 12 threads, E9's violations pass by pass), ``eco-final``, each keyed
     - +10.3 (round)
     - 0
     - +9.8 (FF +4.6, round)
     - 0
     - 0 (27,154, 3,945, 2,553, 118, 2, 1, 1 and 0 after the passes)
     - 2,525 cells added, 1,307 removed, 7 resized
     - r18_release.rst
   * - E10S
     - 6423e43 on E10
     - sign-off command on E10 with --record (``make eco-signoff``, keyed): SIGNOFF PASS vpc_eco, 29 groups, every figure as E9S, runs/signoff.csv unchanged
     - +13.6
     - 0
     - +8.4 (FF +4.0)
     - 0
     - 0
     - 14,657.2 cells
     - r18_release.rst
   * - V5
     - 6423e43 on F10
     - ``make views`` (keyed), 11 min 40 s: check 0 problems, two-corner model refused
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r18_release.rst
   * - F11S
     - 53f767f on F10
     - sign-off command on F10 with --record (``make signoff-run``, keyed, alone after a first start beside E11S ran out of memory): SIGNOFF PASS vpc, 28 groups, every figure as F10S, runs/signoff.csv unchanged
     - +10.3
     - 0
     - +9.8 (FF +4.6)
     - 0
     - 0
     - 14,466.8 cells
     - r19_release_end.rst
   * - E11S
     - 53f767f on E10
     - sign-off command on E10 with --record (``make eco-signoff``, keyed): SIGNOFF PASS vpc_eco, 29 groups, every figure as E10S, runs/signoff.csv unchanged
     - +13.6
     - 0
     - +8.4 (FF +4.0)
     - 0
     - 0
     - 14,657.2 cells
     - r19_release_end.rst
   * - V6
     - 53f767f on E10
     - ``make views VIEWS_VARIANT=lanes2_eco`` (keyed), 15 min 19 s: check 0 problems, two-corner model refused
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_release_end.rst
   * - V7
     - 53f767f on F10
     - ``make views`` (keyed), 15 min 5 s: check 0 problems, two-corner model refused
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_release_end.rst
   * - O11
     - f0a1e77 on F10
     - the frozen level's own checks (``make signoff-frozen``, keyed), 44 min 48 s with the routed timing reports and the feed-point check: every script passed and each failed on its bad input
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_release_end.rst
   * - RF1
     - f0a1e77 on F10
     - ``make release-frozen`` (``signoff run --release``, keyed), 34 min 8 s: SIGNOFF PASS vpc, 29 groups, every recorded figure as F11S
     - +10.3
     - 0
     - +9.8 (FF +4.6)
     - 0
     - 0
     - 14,466.8 cells
     - r19_release_end.rst
   * - RE1
     - f0a1e77 on E10
     - ``make release-eco`` (``signoff run --release``, keyed), 42 min 32 s: SIGNOFF PASS vpc_eco, 30 groups, every recorded figure as E11S
     - +13.6
     - 0
     - +8.4 (FF +4.0)
     - 0
     - 0
     - 14,657.2 cells
     - r19_release_end.rst
   * - E12S
     - f0a1e77 on E10
     - sign-off command on E10 with --record, inside the last ``make signoff`` (RK1), alone, 33 min 25 s: SIGNOFF PASS vpc_eco, 29 groups, every figure as E11S, runs/signoff.csv unchanged (its key had changed with the copy of doc/ in build/eco/src)
     - +13.6
     - 0
     - +8.4 (FF +4.0)
     - 0
     - 0
     - 14,657.2 cells
     - r19_release_end.rst
   * - V8
     - f0a1e77 on E10
     - ``make views VIEWS_VARIANT=lanes2_eco`` (keyed) after E12S, beside OE11, 15 min 52 s: check 0 problems, two-corner model refused
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_release_end.rst
   * - OE11
     - f0a1e77 on E10
     - the late change's own checks (``make eco-own-checks``, keyed) inside RK1, after E12S: every script passed and each failed on its bad input
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_release_end.rst
   * - G1
     - 1bd6303
     - release 1.1, frozen level, synthesis to GDS from an empty build folder (``make cts``, ``make finish NUM_CORES=8``): 2 h 29 min, clock taps within 12 ps of target, 5,769 hold buffers, detailed route 7 passes; flow's final timing func SS setup +12.6, hold +6.5, FF hold -3.5 (TNS -5.1); shift hold +13.9 at FF
     - +12.6
     - 0
     - +6.5 (FF -3.5)
     - 0
     - 0 (24,703, 2,800, 1,985, 76, 14, 14 and 0 after the passes)
     - 13,293.5 cells at synthesis (scan flops counted)
     - r20_release_1_1_trial.rst
   * - G1P
     - 1bd6303 on G1
     - ``make power``, the sign-off command's power group alone on G1: PASS, 142.9 mW (register files 107.8, logic 35.2: clock 10.5, sequential 10.2, combinational 14.5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r20_release_1_1_trial.rst
   * - G1S
     - ceb3cfd on G1
     - ``make signoff`` (``SIGNOFF_FLAGS=--record``): the sign-off command on G1, SIGNOFF FAIL vpc, 26 groups passed; hold FF -3.5 ps (2 endpoints), port skew 68.5 ps at SS (11 of 950 port registers over 44.4); power 142.9 mW, logic 35.1 (goals 6 of 6), clock slew 54.9 ps, IR 1.51%; runs/signoff.csv left at 1.0's record
     - +12.6
     - 0
     - +6.5 (FF -3.5)
     - 0
     - 0
     - 14,561.7 cells
     - r20_release_1_1_trial.rst
   * - G1R
     - ceb3cfd on G1
     - the repair round that ``make signoff`` started on G1S's misses: 7 hold buffers, fast hold -5.4 to +5.7 ps by its own timing; stopped in global route, since the port skew calls for a new tree
     - +12.6
     - 0
     - +15.8 (FF +5.7)
     - n/a
     - n/a
     - n/a
     - r20_release_1_1_trial.rst
   * - PB1
     - working tree (port balance moving late port registers up the tree), on G1's placement
     - the tree step alone in the variant ``lanes2_pb``: port registers from -19.0/+59.1 ps to -37.1/+71.4 ps of the mean over three rounds (94 moved, 37 delay buffers); not kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r20_release_1_1_trial.rst
   * - PB2, PB3
     - working tree, on G1's placement
     - the tree step alone: PB2 moved late port registers one level up (late end to +107.7 ps); PB3 upsized 13 slow tree buffers (late end +54.8 ps against +59.1); neither kept. The late registers sit under a seven-buffer delay chain at the root of the builder's separate register tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r20_release_1_1_trial.rst
   * - CI11
     - 09e4f91
     - ``.ci/run`` on a clean clone with an empty HOME, beside nothing else: 13 passed, 0 failed in 24 min (verification half 5 min, flow to global placement 22 min, floorplan check 29 items and 36 of 36 bad copies, ``signoff run --early``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - G2T1
     - working tree (register tree cut aimed at +10 ps, taps within 80 um), on G2's placement
     - clock tree step: free tree's delay chain cut after 5 of 7 buffers (39.1 ps), port registers -15.0 to +23.6 ps after the port balance, one register file's taps 29.2 ps off target; 2,333 hold buffers; not kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_release_1_1_tree.rst
   * - G2
     - 5c022cd
     - release 1.1, frozen level from an empty build folder (``make place``, then ``make signoff-frozen NUM_CORES=8``): chain cut after 4 of 7 buffers (58.6 ps), port registers -19.6 to +18.4 ps at the tree step (estimate), taps within 7.9 ps, 554 + 317 hold buffers at the tree and global route; detailed route 2 h 24 min, 42.9 GB; GDS 3 h 48 min after the start; flow's final timing SS setup +11.5, hold +8.5, FF hold -4.3
     - +11.5
     - 0
     - +8.5 (FF -4.3)
     - 0 (875,453 um)
     - 0 (24,658, 2,883, 1,921, 45, 4, 4 and 0 after the passes)
     - 14,626.1 cells
     - r21_release_1_1_tree.rst
   * - G2S
     - 5c022cd on G2
     - ``make signoff-frozen`` (``SIGNOFF_FLAGS=--record``): SIGNOFF FAIL vpc, 27 groups passed, slack failed on one hold endpoint at FF (-5.1 ps, ``setup_credit[0]`` to ``u_out_pack/credit_port[0]``, func and shift); port skew 19.7 ps, clock slew 50.9 ps, crossings 8 of 8, power 143.1 mW, logic 35.3 (goals 6 of 6), IR 1.51%; runs/signoff.csv left at 1.0's record
     - +11.5
     - 0
     - +7.1 (FF -5.1)
     - 0
     - 0
     - 14,626.1 cells
     - r21_release_1_1_tree.rst
   * - G2R
     - 5c022cd on G2
     - the repair round that ``make signoff-frozen`` started on G2S's miss: 5 hold and 6 slew buffers, fast hold -5.1 to +7.8 ps by its own timing; its route stopped in detailed route, since it could not end within the session
     - +11.5
     - 0
     - +24.5 (FF +7.8)
     - n/a
     - n/a
     - n/a
     - r21_release_1_1_tree.rst
   * - CI12
     - 7d283ab
     - ``.ci/run`` on a clean clone with an empty HOME, beside nothing else: 13 passed, 0 failed in 25 min 48 s (verification half 6 min, flow to global placement 24 min, floorplan check and its bad copies, ``signoff run --early``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E13
     - edbcb69 on G2
     - the late change on G2 (``make signoff-eco NUM_CORES=8 ECO_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``), after six tries that stopped at four causes in the round: 2,598 cells added, 1,306 removed, 3 resized, start cells outside the changed units unchanged; round's own fast hold -10.6 ps (estimate); global route 902,864 um; detailed route 1 h 41 min at 12 threads, 45.5 GB, 26,325 violations after the first pass
     - +11.5 (round)
     - 0
     - +13.1 (FF -10.6, round)
     - 0 (902,864 um)
     - 0 (26,325, 3,716, 2,764, 189, 36, 25, 20, 7 and 0 after the passes)
     - 14,819.4 cells
     - r22_late_change_on_g2.rst
   * - E13S
     - edbcb69 on E13
     - sign-off command on E13 with ``--record`` (21 min 32 s): SIGNOFF FAIL vpc_eco, 26 groups passed; slack (setup SS -6.7 ps on 2 endpoints into ``u_xform/u_recip``, hold FF -2.7 ps at ``u_out_pack/credit_port[0]``), electrical (24 pins of ``u_assembly/net29877`` over 320 ps at FF, worst 325.9) and frozen (``u_cfg_cdc/*`` matches no change) failed; crossings 8 of 8, power 143.5 mW, logic 35.7 (goals 9 of 9); runs/signoff.csv left at 1.0's record. The Vt round after it stopped on a name lookup, and the sign-off that ``make signoff-eco`` then began again emptied E13S's folder, so its figures come from its console output and recorded rows
     - -6.7
     - -7.7
     - FF -2.7
     - 0
     - 0
     - 14,819.4 cells
     - r22_late_change_on_g2.rst
   * - E13F
     - working tree after edbcb69, on E13
     - ``signoff run signoff/vpc_eco.toml -D frozen=lanes2 --only frozen``, with ``u_cfg_cdc/*`` dropped from the exceptions: PASS frozen, 5 of 5 items, 1,307 changes allowed by the exceptions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r22_late_change_on_g2.rst
   * - CI13
     - 29779c5
     - ``.ci/run`` on a clean clone with an empty HOME, beside nothing else but the picture of E13: 13 passed, 0 failed in 24 min 55 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
