Runs
====

Every run that decided something, in order. Slack is the worst setup slack
at the slow corner (SS, 0.63 V, 100 C) in the func mode with the mode's own
SDC, ideal clocks and placement parasitics; hold is the worst hold slack at
the fast corner, with ideal clocks before the tree and propagated clocks
after it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - f4f64ce
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,413 / 17,933 with macros
     - trial_synthesis.rst
   * - P1
     - 8e27759
     - afft_coset
     - placement
     - +115.3
     - 0
     - -13.1
     - not run
     - not run
     - 5,360
     - plan_outline.rst
   * - T1
     - b627479
     - afft_tile
     - placement
     - -80.6
     - not read
     - not read
     - not run
     - not run
     - not read
     - tile_trial.rst
   * - P2
     - fbcb0e8
     - afft_coset
     - placement
     - +137.9
     - 0
     - -13.1
     - not run
     - not run
     - 5,375
     - resized.rst
   * - T2
     - fbcb0e8
     - afft_tile
     - placement
     - +18.1
     - 0
     - -12.5
     - not run
     - not run
     - 7,534
     - resized.rst
   * - P3
     - 06bec71
     - afft_coset
     - global route
     - -1.4
     - -1.4
     - -27.6
     - 234
     - not run
     - 5,905
     - coset_tree.rst
   * - P4
     - 905c2c8
     - afft_coset
     - detailed route, GDS, sign-off
     - met
     - 0
     - -7.1
     - 89
     - 19 router markers
     - 5,925
     - first_pass.rst
   * - T3
     - 905c2c8
     - afft_tile
     - detailed route, 8 iterations
     - -463.6
     - -987.2
     - -155.3
     - 4,808
     - 3,699 router markers after 8 iterations
     - 9,025 after the tree
     - first_pass.rst
   * - P6
     - bf45870
     - afft_coset
     - detailed route, GDS, sign-off
     - +24.7
     - 0
     - +1.1
     - 0
     - 0
     - 5,758
     - second_pass.rst
   * - T4
     - 2575fbb
     - afft_tile
     - detailed route, GDS, sign-off
     - +13.8
     - 0
     - -29.5
     - 0
     - 0
     - 8,491
     - second_pass.rst
   * - P7
     - ef35660
     - afft_coset
     - ECO, GDS, sign-off (PASS)
     - +1.6
     - 0
     - +6.0
     - 0
     - 0
     - 5,697
     - third_pass.rst
   * - T5
     - ef35660
     - afft_tile
     - ECO, GDS, sign-off (OPEN)
     - +2.1
     - 0
     - +4.5
     - 0
     - 0
     - 8,773
     - third_pass.rst
   * - P8
     - 02f97ff
     - afft_coset
     - GDS, sign-off (FAIL); ECO repairs dropped (57 markers)
     - -21.5
     - -172.8
     - +2.1
     - 0
     - 0
     - 5,760
     - fourth_pass.rst
   * - P9
     - 08bf17f
     - afft_coset
     - ECO stage again, dropped (191 markers); P8's database stands
     - as P8
     - as P8
     - as P8
     - 0
     - 0
     - 5,760
     - fourth_pass.rst
   * - P10
     - bdcf87f
     - afft_coset
     - ECO round 1 routed clean with padding (round 2 dropped, 84 markers); GDS, no sign-off
     - -60.0
     - -515.7
     - -62.2
     - 0
     - 0
     - not read
     - fourth_pass.rst
   * - T6
     - 08bf17f
     - afft_tile
     - detailed route (2 markers); ECO stage under way at the record
     - +4.5 (global route)
     - 0
     - -46.4 (global route, before the ECO)
     - 0
     - 2
     - 9,179
     - fourth_pass.rst
   * - P11
     - 7a827e5, ECO at 265b4b2
     - afft_coset
     - sign-off: SIGNOFF PASS (second run; the first failed only on stale pending rows)
     - +51.8
     - 0
     - +8.0
     - 0
     - 0
     - 5,718
     - fifth_pass.rst
   * - T7
     - 7a827e5, ECO at d60b0b8
     - afft_tile
     - sign-off: not signed off (setup, clock slew, data slew, one M6 short at a partition pin)
     - -13.8
     - -28.9
     - +0.4 (FF, own final report)
     - 0
     - 2
     - 9,250 (tree stage)
     - fifth_pass.rst
   * - T8
     - T7's route, ECO at 0dbb224
     - afft_tile
     - sign-off: not signed off (clock slew 67.9 ps at TT on a Taylor group leaf); slack, electrical, routing, LVS and DRC pass
     - +33.5
     - 0
     - +6.5
     - 0
     - 0
     - 9,161.5
     - sixth_pass.rst
   * - P12
     - P11's route, ECO at ee025a0
     - afft_coset
     - final: database identical to P11's, so P11's sign-off stands
     - +51.8
     - 0
     - +8.0
     - 0
     - 0
     - 5,718
     - sixth_pass.rst
   * - T9
     - tree at 0dbb224, ECO at ee025a0
     - afft_tile
     - sign-off: not signed off (clock slew 70.5 ps at TT on one Taylor group leaf); flat timing passes in both modes at SS and FF
     - +15.2
     - 0
     - +7.5
     - 0
     - 0
     - 9,187.5
     - sixth_pass.rst
   * - T9b
     - T9's route, ECO at 4d7595d
     - afft_tile
     - final; partial sign-off: clocks pass (52.5 ps at TT), setup -0.7 ps, 1 spacing violation beside the sensor keep-out (round 2 dropped for its markers)
     - -0.7
     - -0.7
     - +2.2
     - 0
     - 1
     - not read
     - sixth_pass.rst
   * - T10
     - T9's route, ECO at a48a897
     - afft_tile
     - sign-off: SIGNOFF PASS; flat timing misses by 1.7 ps (func SS, ``scan_in[13]`` into ``u_coset2``'s scan chain); flat insertion open
     - +12.2
     - 0
     - +7.4
     - 0
     - 0
     - 9,191.5
     - seventh_pass.rst
   * - P13
     - d9e6d96 (clean build, renewed budgets)
     - afft_coset
     - sign-off of the routed database: SIGNOFF FAIL (setup -4.5 ps, hold -22.7 ps at FF, 16 pins over the slew limit); its ECO round left 222 markers and was dropped; budgets withdrawn
     - -4.5
     - -7.2
     - -22.7
     - 0
     - 0
     - 5,713.9
     - seventh_pass.rst
   * - T11
     - a877616 (clean build; partition identical to P11)
     - afft_tile
     - sign-off: every layout check passes (fails at a877616 only on its stale pending row and record); flat timing misses (setup -13.2 ps at SS, hold -4.4 ps at FF on 21 endpoints); flat insertion 476.0 to 594.9 ps, skew 118.9 ps
     - +24.1
     - 0
     - +7.4
     - 0
     - 0
     - 9,161.5
     - seventh_pass.rst
   * - P14
     - 272c7fd (clean build, ``make signoff``)
     - afft_coset
     - sign-off: SIGNOFF PASS; final database identical to P11's (sha256), views as written identical, views with margins new
     - +51.8
     - 0
     - +8.0
     - 0
     - 0
     - 5,718.1
     - eighth_pass.rst
   * - T12
     - 272c7fd (clean build, ``make signoff``, with P14)
     - afft_tile
     - sign-off: every check passes but record (setup moved from T11's +24.1 to +1.8 ps); signed off again with ``--record``: SIGNOFF PASS, and ``--release``: SIGNOFF PASS; flat timing passes in both modes at SS and FF; flat insertion 462.3 to 630.6 ps, skew 168.3 ps
     - +1.8
     - 0
     - +7.8
     - 0
     - 0
     - 9,225.8
     - eighth_pass.rst
   * - P15
     - b35dd0c (release build, ``make signoff``)
     - afft_coset
     - sign-off: SIGNOFF PASS, and ``--release``: SIGNOFF PASS; final database identical to P14's (sha256), GDS geometry identical
     - +51.8
     - 0
     - +8.0
     - 0
     - 0
     - 5,718.1
     - ninth_pass.rst
   * - T13
     - b35dd0c (release build, ``make signoff``, with P15)
     - afft_tile
     - sign-off: SIGNOFF PASS (30 checks, record against T12's figures), and ``--release``: SIGNOFF PASS; database identical to T12's at every stage (sha256), GDS geometry identical; flat timing passes in both modes at SS and FF; flat insertion 462.3 to 630.6 ps, skew 168.3 ps
     - +1.8
     - 0
     - +7.8
     - 0
     - 0
     - 9,225.8
     - ninth_pass.rst
   * - P16
     - 97bb7e7 (``make signoff-afft_coset`` from P15's placement, in a scratch clone)
     - afft_coset
     - sign-off: every check passes but ``record`` (setup +31.7 ps against the recorded +51.8 ps); insertion from the clock pin 338.8 to 354.4 ps (15.6 ps); utilization 48.80%, over the outline's band
     - +31.7
     - 0
     - +9.2
     - 0
     - 0
     - 5,820.7
     - tenth_pass.rst
   * - T14
     - b51564a with a099141's trunk check (``make signoff-afft_tile`` from T13's placement stage on, in a scratch clone, with P16)
     - afft_tile
     - sign-off: every check passes but ``drc`` (5 markers of M6.W.3 from the trunk rule's width) and ``levels`` (P16 not signed off); partition clock pins within 8.2 ps routed and 6.7 ps after the ECO stage; flat insertion check refused to run (50 unannotated drivers), a scratch copy read 482.4 to 566.4 ps, skew 84.0 ps at SS
     - +11.0
     - 0
     - +7.7
     - 0
     - 0
     - 9,232.6
     - tenth_pass.rst
   * - P17
     - f1ea300 (release 1.1 build: ``make signoff`` on a fresh clone into an empty folder; the record renewed at 2d21089 during the build)
     - afft_coset
     - sign-off: first run fails ``record`` alone (setup +29.6 ps against the recorded +51.8 ps); again with ``--record``, SIGNOFF PASS; ``--release`` SIGNOFF PASS (29 checks); insertion from the clock pin 314.1 to 347.5 ps (33.4 ps); utilization 48.44%
     - +29.6
     - 0
     - +8.3
     - 0
     - 0
     - 5,776.5
     - eleventh_pass.rst
   * - T15
     - f1ea300 (release 1.1 build, with P17)
     - afft_tile
     - sign-off: every check passes but ``electrical`` (6 pins of one net over the 320 ps slew limit at SS, up to 340.9 ps, after the ECO stage's second whole reroute); partition clock pins within 2.1 ps routed and 2.7 ps after the ECO stage; flat insertion 470.7 to 568.0 ps, skew 97.2 ps at SS (check passes); flat hold at SS -0.1 ps on one path out of ``u_coset0`` (check fails)
     - +11.0
     - 0
     - +5.2
     - 0
     - 0
     - 9,199.7
     - eleventh_pass.rst
   * - te, te2, t15eco
     - te: d23d526; te2: 2d21089 with a scratch change to the ECO's net list, not in this repository; t15eco: ee0ab77's ECO script (scratch trials beside the release build)
     - afft_tile
     - te: hold repair at global route (23.8 min stage, routed hold -7.4 ps, ECO rounds of 2,988 and 2,008 nets); te2: reconnected cells send only their changed nets (1,576 nets, incremental reroute left 2,016 markers); t15eco: T15's ECO stage again with the slew margin and a third round (0 slew misses, round 2 routed incrementally)
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - n/a
     - eleventh_pass_trials.rst
   * - P18
     - d1d1345 (rebuild of release 1.1 with ee0ab77 and 2087589: ``make signoff`` on a fresh clone into an empty folder, unfinished; no report kept)
     - afft_coset
     - sign-off: SIGNOFF PASS (29 checks, ``record`` included); insertion from the clock pin 311.7 to 341.5 ps (29.8 ps); ``--release`` not run
     - +31.4
     - 0
     - +2.9
     - n/a (not kept)
     - 0
     - n/a (not kept)
     - twelfth_pass.rst
   * - T16
     - d1d1345 (the same rebuild, with P18)
     - afft_tile
     - GDS; sign-off started, its verdict lost with the build folder; ECO rounds of 8,204 and 2,030 nets, both whole reroutes, no slew miss after round 2; tile registers 463.1 to 607.6 ps alone at SS (56 sinks past 595 ps, a feeder chain round the sensor keep-out); no own check ran
     - +27.8 (ECO stage)
     - n/a
     - +5.0 (ECO stage)
     - n/a (not kept)
     - n/a (not read)
     - n/a (not kept)
     - twelfth_pass.rst
   * - d1, g1
     - d1: d1d1345 with te2's change, not in this repository; g1: feb05fd with a scratch change to the tile's register balance, not in this repository (scratch trials beside the rebuild)
     - afft_tile
     - d1: ECO round 1 of 1,624 nets routed incrementally stalled at 2,040 markers from iteration 5 to 40 (54 minutes); g1: register balance on global-route parasitics, global route read 486.8 to 623.7 ps (136.8 ps; T16 126.2 ps), not adopted
     - n/a
     - n/a
     - n/a
     - n/a
     - d1: 2,040 (router)
     - n/a
     - twelfth_pass_trials.rst

From P4 on, slack after the tree is read with propagated clocks, and the
figures of P4, P6, T4, P7, T5, P8, P11, T8, T9, T10, P13, T11, P14, T12, P15, T13, P16, T14, P17, T15 and P18 are their sign-off runs'; T16's are its ECO stage's. T6's tree
stage ran at commit 79ba979 and its ECO stage at 08bf17f.

Cell areas include taps and exclude macros, except where stated. P1 and T1
ran with scan_en and test_mode free, as the placement repair does; their
slack is that of the functional paths (T1's figure is the core clock alone).
