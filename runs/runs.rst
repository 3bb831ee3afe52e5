Runs
====

Every layout run that decided something, newest last. The four placement
runs ran on the RTL of commit 5cd9b0a, with timing in the func_aged mode at
the SS corner on placement estimates and ideal clocks, so their hold column
is only a first look. Their overflow is the density overflow at which global
placement stopped. The routed runs give sign-off's figures on extracted
wires: setup in func_aged at SS, hold at FF, the overflow of global routing
and the router's violation count as DRC. Synthesized and placed cells are
standard cells without the twelve macros, and the placed count is taken after
repair, without taps, fill or decap.

.. list-table::
   :header-rows: 1

   * - run
     - RUN_LENGTH
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - synthesized cells
     - placed cells
     - record
   * - placement-repair-rl8
     - 8
     - placement
     - +67.9
     - 0
     - +14.9
     - 0.099
     - not routed
     - 10,943
     - 53,749
     - 73,491
     - global_placement_repair.rst
   * - trial-rl8
     - 8
     - placement
     - +67.9
     - 0
     - +15.8
     - 0.100
     - not routed
     - 10,409
     - 53,749
     - 62,000
     - trial_placement.rst
   * - trial-rl4
     - 4
     - placement
     - +75.3
     - 0
     - +14.7
     - 0.100
     - not routed
     - 8,382
     - 42,349
     - 49,682
     - run_length_trial.rst
   * - trial-rl16
     - 16
     - placement
     - +49.7
     - 0
     - +14.8
     - 0.100
     - not routed
     - 16,542
     - 85,661
     - 100,745
     - run_length_trial.rst
   * - route-rl4-1
     - 4
     - routed, GDS
     - +31.0
     - 0
     - +14.2
     - 0 (global route)
     - 0
     - 9,742
     - 47,361
     - 61,695
     - clock_tree_and_routing.rst
   * - route-rl4-2
     - 4
     - whole sign-off
     - +40.0
     - 0
     - +8.2
     - 0 (global route)
     - 0 (router), 937 (deck)
     - 9,711
     - 47,361
     - 57,981
     - first_signoff.rst
   * - route-rl4-3
     - 4
     - routed, decks
     - +33.8
     - 0
     - +9.8
     - 0 (global route)
     - 0
     - 9,729
     - 47,361
     - 61,593
     - grid_drc_and_drop.rst
   * - route-rl4-4
     - 4
     - whole sign-off
     - +37.3
     - 0
     - +13.8
     - 0 (global route)
     - 0
     - 9,769
     - 47,361
     - 58,872
     - grid_drc_and_drop.rst
   * - clean-a82cb97
     - 4
     - whole sign-off from a clean checkout
     - +37.3
     - 0
     - +13.8
     - 0 (global route)
     - 0
     - 9,769
     - 47,361
     - 58,872
     - clean_signoff.rst
   * - grid-50-1
     - 4
     - routed, power and ir at the 50 um bumps
     - +37.3
     - 0
     - +13.8
     - 0 (global route)
     - 0
     - 9,769
     - 47,361
     - 58,872
     - grid_50um_drop.rst
   * - grid-50-2
     - 4
     - routed, layout and timing checks but no whole sign-off
     - +43.8
     - 0
     - +13.6
     - 0 (global route)
     - 0
     - 9,806
     - 47,361
     - 62,543
     - grid_50um_drop.rst
   * - scan-hold-0
     - 4
     - routed, GDS, sign-off of slack, clocks, electrical, crossings
     - +37.3
     - 0
     - +13.8
     - not read
     - 0
     - 9,769
     - 47,361
     - 58,872
     - scan_hold_buffers.rst
   * - scan-hold-1
     - 4
     - routed, GDS, sign-off of slack, clocks, electrical, crossings
     - +34.0
     - 0
     - +9.5
     - not read
     - 0
     - 9,643
     - 47,361
     - 57,293
     - scan_hold_buffers.rst
   * - scan-hold-2
     - 4
     - routed, GDS, sign-off of slack, clocks, electrical, crossings, drc, lvs
     - +34.2
     - 0
     - +13.3
     - not read
     - 0
     - 9,614
     - 47,361
     - 57,198
     - scan_hold_buffers.rst
   * - close-084bf89
     - 4
     - whole sign-off, SIGNOFF PASS, recorded
     - +60.7
     - 0
     - +10.0
     - 0 (global route)
     - 0
     - 9,591
     - 47,361
     - 57,205
     - closure.rst
   * - clean-70a3720
     - 4
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +60.7
     - 0
     - +10.0
     - 0 (global route)
     - 0
     - 9,591
     - 47,361
     - 57,205
     - clean_signoff.rst
   * - release-70a3720
     - 4
     - release run in the same clone, SIGNOFF PASS
     - +60.7
     - 0
     - +10.0
     - 0 (global route)
     - 0
     - 9,591
     - 47,361
     - 57,205
     - clean_signoff.rst
   * - r11-1
     - 4
     - routed, GDS (flow's figures, release 1.1 step 1)
     - +35.6
     - 0
     - +12.8
     - not read
     - not read
     - not read
     - 47,361
     - 53,208
     - release_1_1.rst
   * - r11-4
     - 4
     - routed, GDS (flow's figures, step 4; clk skew 87.1 ps, over the limit)
     - +36.7
     - 0
     - +13.4
     - not read
     - not read
     - not read
     - 47,361
     - 53,147
     - release_1_1.rst
   * - close-a58be53
     - 4
     - whole sign-off, SIGNOFF PASS, recorded (release 1.1)
     - +46.7
     - 0
     - +13.4
     - 0 (2 edges over the adjusted capacity, with free tracks)
     - 0
     - 9,244
     - 47,361
     - 53,014
     - release_1_1.rst
   * - clean-49bf3a7
     - 4
     - whole sign-off from a clean checkout, SIGNOFF PASS (release 1.1)
     - +46.7
     - 0
     - +13.4
     - 0 (2 edges over the adjusted capacity, with free tracks)
     - 0
     - 9,244
     - 47,361
     - 53,014
     - release_1_1.rst
   * - release-49bf3a7
     - 4
     - release run in the same clone, SIGNOFF PASS
     - +46.7
     - 0
     - +13.4
     - 0 (2 edges over the adjusted capacity, with free tracks)
     - 0
     - 9,244
     - 47,361
     - 53,014
     - release_1_1.rst
   * - r12-1
     - 4
     - first layout with the 33 register gates; sign-off slack and power only
     - +56.9
     - 0
     - +13.8
     - 0
     - 0
     - not read
     - 42,812
     - 50,963
     - release_1_2.rst
   * - r12-12
     - 4
     - whole sign-off, SIGNOFF FAIL (gate bench on the flat netlist; hold
       +9.4 ps under the release's +10 ps)
     - +61.3
     - 0
     - +9.4
     - 0
     - 0
     - 8,754
     - 42,800
     - 48,885
     - release_1_2.rst
   * - close-4845e59
     - 4
     - whole sign-off, SIGNOFF PASS, recorded (release 1.2)
     - +61.3
     - 0
     - +11.4
     - 0 (1 edge over the adjusted capacity, with free tracks)
     - 0
     - 8,763
     - 42,800
     - 49,004
     - release_1_2.rst
   * - clean-249b472
     - 4
     - whole sign-off from a clean checkout, SIGNOFF PASS (release 1.2)
     - +61.3
     - 0
     - +11.4
     - 0 (1 edge over the adjusted capacity, with free tracks)
     - 0
     - 8,763
     - 42,800
     - 49,004
     - release_1_2.rst
   * - release-249b472
     - 4
     - release run in the same clone, SIGNOFF PASS
     - +61.3
     - 0
     - +11.4
     - 0 (1 edge over the adjusted capacity, with free tracks)
     - 0
     - 8,763
     - 42,800
     - 49,004
     - release_1_2.rst
   * - eco1-1
     - 4
     - ECO 1 repair step, flow's extraction; balanced synthesis of the patch
     - -300.3
     -
     - +7.4
     - 0
     - 0
     -
     - 43,003
     -
     - release_1_3.rst
   * - eco1-2
     - 4
     - ECO 1 repair step stopped: no free sites under the fill
     - -226.7
     -
     -
     - 0
     -
     -
     - 43,003
     -
     - release_1_3.rst
   * - eco1-6
     - 4
     - ECO 1 repair step; the gate three levels up, rejected (SRAM hold)
     - +33.9
     - 0
     - +7.2
     - 0
     - 0
     -
     - 43,153
     -
     - release_1_3.rst
   * - eco1-signoff-1
     - 4
     - sign-off of ``calambac_dict_eco1`` on ``eco1-4``: FAIL (parasitics,
       power, ir, frozen except, hold goal, record)
     - +61.3
     - 0
     - +8.2
     - 0
     - 0
     - 8,829
     - 43,141
     - 49,446
     - release_1_3.rst
   * - close-eco1-e232b41
     - 4
     - ``make eco-signoff SIGNOFF_ARGS=--record`` on ``eco1-7``: every check
       passed but the wrap fault (fixed in 45b8668)
     - +61.3
     - 0
     - +11.0
     - 0
     - 0
     - 8,829
     - 43,141
     - 49,441
     - release_1_3.rst
   * - clean-45b8668
     - 4
     - ``make signoff`` in a fresh clone: ``calambac_dict`` and
       ``calambac_dict_eco1`` SIGNOFF PASS, every own check passed
     - +61.3
     - 0
     - +11.0
     - 0
     - 0
     - 8,829
     - 43,141
     - 49,441
     - release_1_3.rst
   * - release-45b8668
     - 4
     - ``calambac_dict_eco1`` release run in the same clone, SIGNOFF PASS
     - +61.3
     - 0
     - +11.0
     - 0
     - 0
     - 8,829
     - 43,141
     - 49,441
     - release_1_3.rst
   * - fold-1
     - 4
     - ECO 1 folded into the mainline, no spares; routed, partial sign-off
       (slack, electrical, power)
     - +49.0
     - 0
     - +9.8
     - 0
     - 0
     - 8,590
     - 42,991
     - 48,127
     - release_1_4.rst
   * - spares-1
     - 4
     - 70 spare clusters after global placement; routed, sign-off without
       drc, mutants and faults
     - +48.2
     - 0
     - +6.6
     - 0
     - 0
     - 8,718
     - 42,991
     - 49,596
     - release_1_4.rst
   * - spares-2
     - 4
     - more hold uncertainty at the SRAMs and behind input ports in the last
       repair; routed, partial sign-off (slack, electrical)
     - +48.3
     - 0
     - +13.6
     - 0
     - 0
     - 8,732
     - 42,991
     - 49,843
     - release_1_4.rst
   * - spares-3
     - 4
     - review fixes (gate delay buffers at the driver, compact clusters);
       routed, partial sign-off (slack, electrical)
     - +59.5
     - 0
     - +13.8
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_4.rst
   * - record-de34325
     - 4
     - ``make signoff SIGNOFF_ARGS=--record`` on the layout of ``spares-3``:
       every check passed but two scan faults, whose script stopped at the
       spare flops
     - +59.5
     - 0
     - +13.8
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_4.rst
   * - clean-e64d6f0
     - 4
     - ``make signoff`` in a fresh clone of release 1.4's commit: SIGNOFF
       PASS, every own check passed, the layout of ``spares-3`` rebuilt
     - +59.5
     - 0
     - +13.8
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_4.rst
   * - release-e64d6f0
     - 4
     - release run in the same clone, SIGNOFF PASS
     - +59.5
     - 0
     - +13.8
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_4.rst
   * - eco2-1
     - 4
     - first binding of ECO 2 on base B, 16 spares, no bound on the DONE crossing; flow extraction
     - -421.8
     - n/a
     - +5.0
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_5.rst
   * - eco2-2
     - 4
     - DONE crossing bounded as held status, port buffer on apb_pwdata[3]; flow extraction
     - +45.4
     - 0
     - +5.1
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_5.rst
   * - eco2-3
     - 4
     - two more hold buffers on apb_pwdata[3], 19 spares; flow extraction, and sign-off equivalence, crossings and frozen (all but M1)
     - +45.4
     - 0
     - +15.0
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_5.rst
   * - eco2-4
     - 4
     - review fixes; stopped on a transition of 103.1 ps at a base inverter driving a far spare
     - +45.4
     - 0
     - +14.3
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_5.rst
   * - eco2-5
     - 4
     - binding weighs base nets; stopped on a transition of 103.0 ps at a spare NAND
     - +45.4
     - 0
     - +14.3
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_5.rst
   * - eco2-6
     - 4
     - binding penalises long connections, 21 spares; flow extraction, no violation
     - +45.4
     - 0
     - +14.3
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_5.rst
   * - eco2-7
     - 4
     - wires encoded into the base database, DEF equal to the base but for the 55 changed nets; flow extraction
     - +45.4
     - 0
     - +14.3
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_5.rst
   * - clean-ce25025
     - 4
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, both configurations; base B SIGNOFF PASS, ECO 2 SIGNOFF FAIL on one fault patch's header; wrote both rows of signoff.csv
     - +59.5
     - 0
     - +13.8
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_5.rst
   * - clean-2cd0917
     - 4
     - ``make signoff`` in a fresh clone, both configurations: SIGNOFF PASS, every own check passed; figures equal to clean-ce25025's
     - +59.5
     - 0
     - +13.8
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_5.rst
   * - release-2cd0917
     - 4
     - ``signoff run signoff/calambac_dict_eco2.toml --release`` in the clone of clean-2cd0917: SIGNOFF PASS, 32 passed
     - +59.5
     - 0
     - +13.8
     - 0
     - 0
     - 8,808
     - 42,991
     - 49,436
     - release_1_5.rst
   * - trial-833
     - 4
     - placement at 833 ps, RTL and flow of release 1.5 (folded)
     - -4.9
     - -5.4
     - +18.5
     - 0.10
     - not routed
     - 8,409
     - 43,194
     - 46,993
     - release_1_6.rst
   * - rtl-833-1
     - 4
     - placement; compares as 16-bit slices with ``<`` and ``==``, key select by slice, scatter idle and page-full without adders
     - -34.0
     - -1,372.5
     - +17.6
     - 0.10
     - not routed
     - 8,488
     - 43,819
     - 47,627
     - release_1_6.rst
   * - rtl-833-2
     - 4
     - placement; each slice a tree of bit pairs
     - -50.9
     - -4,674.9
     - +17.4
     - 0.10
     - not routed
     - 8,465
     - 44,269
     - 47,885
     - release_1_6.rst
   * - rtl-833-3
     - 4
     - placement; sorter exchanges after the stage register
     - -23.5
     - -152.6
     - +20.7
     - 0.10
     - not routed
     - 8,469
     - 43,820
     - 47,469
     - release_1_6.rst
   * - place-833-m30
     - 4
     - placement; synthesis 30 ps under the clock
     - +0.9
     - 0
     - +17.3
     - 0.10
     - not routed
     - 8,492
     - 43,881
     - 47,591
     - release_1_6.rst
   * - place-833-m50
     - 4
     - placement; synthesis 50 ps under the clock (RTL frozen at 8b27ac1)
     - +56.7
     - 0
     - +17.2
     - 0.10
     - not routed
     - 8,478
     - 43,584
     - 47,346
     - release_1_6.rst
   * - route-833-1
     - 4
     - routed, GDS; sign-off ``--only slack,electrical,clocks``; hand-off model check failed on s_axis_tready hold
     - +37.0
     - 0
     - +13.5
     - 0 (global route)
     - 0
     - not read
     - 43,572
     - not read
     - release_1_6.rst
   * - route-833-2 (record-6f518cd)
     - 4
     - ``make signoff SIGNOFF_ARGS=--record`` on 6f518cd: SIGNOFF PASS, every own check passed; stream outputs held 25 ps
     - +37.0
     - 0
     - +13.5
     - 0 (global route)
     - 0
     - 8,802
     - 43,572
     - 50,140
     - release_1_6.rst
   * - route-833-3
     - 4
     - routed, GDS; ECO hold uncertainty 13 / 11 ps from the measured gap; sign-off ``--only slack,electrical``
     - +37.2
     - 0
     - +13.5
     - 0 (global route)
     - 0
     - 8,795
     - 43,572
     - 49,992
     - release_1_6.rst
   * - clean-f047a6c
     - 4
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone: SIGNOFF PASS, every own check passed, wrote signoff.csv
     - +37.2
     - 0
     - +13.5
     - 0 (global route)
     - 0
     - 8,795
     - 43,572
     - 49,992
     - release_1_6.rst
   * - release-f047a6c
     - 4
     - ``signoff run signoff/calambac_dict.toml --release`` in the clone of clean-f047a6c: SIGNOFF PASS, 31 passed (frozen, antenna and levels not applicable), record 17 of 17 against the clean run's figures, with nothing open
     - +37.2
     - 0
     - +13.5
     - 0 (global route)
     - 0
     - 8,795
     - 43,572
     - 49,992
     - release_1_6.rst
   * - drc-f047a6c-2 to drc-f047a6c-14
     - 4
     - ``signoff run signoff/calambac_dict.toml --only drc --seed N`` on the GDS of route-833-3 for seeds 2 to 14: each PASS with 0 violations; with seed 1 of clean-f047a6c, 215 of the 345 windows checked
     - not run
     - not run
     - not run
     - 0 (global route)
     - 0
     - 8,795
     - 43,572
     - 49,992
     - release_1_6.rst
   * - place-compact-trial
     - 4
     - compact derivative, base C's row of index banks in the square with narrowed channels: stopped at the power grid (PDN-0179)
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - not placed
     - 43,572
     - not placed
     - release_1_7.rst
   * - route-compact-1
     - 4
     - compact, outer index banks under the inner columns, stream pins over the centre: routed (flow's extraction)
     - +29.9 (placement -9.8)
     - 0
     - +15.1
     - 0 (5 edges over on the first global route)
     - 0 (router)
     - not measured
     - 43,572
     - not measured
     - release_1_7.rst
   * - route-compact-2
     - 4
     - compact, stream pins at base C's pitch: routed; sign-off ``--only slack,electrical`` (``slack-compact-2``) failed 558 scan enable pins over 100 ps
     - +54.4
     - 0
     - +14.3
     - 0
     - 0 (router)
     - not measured
     - 43,572
     - not measured
     - release_1_7.rst
   * - route-compact-3
     - 4
     - compact, scan controls freed in every limit repair, spares reach 14 um, stream inputs' hold padding: own clock report failed (skew 81.4 ps)
     - +30.1 (flow)
     - 0
     - +14.8 (flow)
     - 0
     - 0 (router)
     - not measured
     - 43,572
     - not measured
     - release_1_7.rst
   * - route-compact-4
     - 4
     - compact, SRAM clock lead 10 ps: whole sign-off ``record-compact-d31524b`` failed logic power (11.154 mW) and the uncommitted views only
     - +38.2
     - 0
     - +14.0
     - 0
     - 0
     - 8,811
     - 43,572
     - 50,415
     - release_1_7.rst
   * - route-compact-4-free
     - 4
     - compact with base C's scan control handling, routed past the detailed-route gate for comparison only
     - +12.6 (flow; global route -82.6)
     - 0
     - +15.1 (flow)
     - 0
     - 0 (router)
     - not measured
     - 43,572
     - not measured
     - release_1_7.rst
   * - route-compact-5
     - 4
     - compact, SRAM lead buffers BUFx4: the release layout of the derivative; routed; signed off in the clean clone (``clean-9b3dee1``)
     - +25.8
     - 0
     - +12.7
     - 0
     - 0
     - 8,798
     - 43,572
     - 50,377
     - release_1_7.rst
   * - drc-compact-2 to drc-compact-14
     - 4
     - ``signoff run signoff/calambac_dict_compact.toml --only drc --seed N`` on the GDS of route-compact-5 for seeds 2 to 14: each PASS with 0 violations; with seed 1 of clean-9b3dee1, 193 of the 289 windows checked
     - not run
     - not run
     - not run
     - 0 (global route)
     - 0
     - 8,798
     - 43,572
     - 50,377
     - release_1_7.rst
   * - slot-drop-1 to slot-drop-3
     - 4
     - ``make CONFIG=compact slot-drop`` on route-compact-5: sign-off's ``ir`` alone with the bump array shifted by 163, 326 and 489 um; each PASS, worst VSS 1.62%
     - not run
     - not run
     - not run
     - 0 (global route)
     - 0
     - 8,798
     - 43,572
     - 50,377
     - release_1_7.rst
   * - route-1.8-base-1
     - 4
     - base C, repaired RTL, base C's flow as released (scan controls free): stopped at the detailed-route gate; figures of global routing, the flow's
     - -48.3 (flow)
     - -7,782 (flow)
     - -0.1 (flow)
     - 0 (one gcell edge one track over the adjusted capacity)
     - not run
     - not measured
     - 43,593
     - not measured
     - release_1_8.rst
   * - route-1.8-base-2
     - 4
     - base C, scan controls held from the tree on, shift hold in scenes of its own: the release layout; routed; signed off in the clean clone (``clean-fe2b0e4``)
     - +55.4
     - 0
     - +13.0
     - 0
     - 0
     - 8,822
     - 43,593
     - 50,191
     - release_1_8.rst
   * - route-1.8-compact-1
     - 4
     - compact, repaired RTL, release 1.7's ECO: clk insertion 341.2 ps and pclk transition 52.8 ps in the own clock report; figures the flow's extraction
     - +58.9 (flow)
     - 0
     - +15.1 (flow)
     - 0
     - 0
     - not measured
     - 43,593
     - not measured
     - release_1_8.rst
   * - route-1.8-compact-2
     - 4
     - compact, ECO with a pclk repeater and 21 clock buffers above the late registers made stronger; final hold of ``scan_in[7]`` 6 ps under the ECO's
     - +79.7 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0
     - not measured
     - 43,593
     - not measured
     - release_1_8.rst
   * - route-1.8-compact-3
     - 4
     - compact, as 2 with the constraints read again after the clock changes; setup lost on ``m_axis_tready``
     - +15.6 (flow)
     - 0
     - +14.9 (flow)
     - 0
     - 0
     - not measured
     - 43,593
     - not measured
     - release_1_8.rst
   * - route-1.8-compact-4
     - 4
     - compact, as 3 with the weakest buffers alone; setup lost on ``m_axis_tready``; figures of the ECO
     - +16.7 (flow)
     - 0
     - +14.9 (flow)
     - 0
     - 0
     - not measured
     - 43,593
     - not measured
     - release_1_8.rst
   * - route-1.8-compact-5
     - 4
     - compact, pclk repeater and the five weakest buffers: insertion 334.4 ps; the hand-off model read -2.5 ps of stream input hold
     - +58.9 (flow)
     - 0
     - +14.9 (flow)
     - 0
     - 0
     - not measured
     - 43,593
     - not measured
     - release_1_8.rst
   * - route-1.8-compact-6
     - 4
     - compact, as 5 with 35 ps of ECO hold uncertainty behind the stream inputs: the release layout of the derivative; routed; signed off in the clean clone (``clean-fe2b0e4``)
     - +50.8
     - 0
     - +12.6
     - 0
     - 0
     - 8,913
     - 43,593
     - 50,929
     - release_1_8.rst
   * - record-1.8-base, record-1.8-compact
     - 4
     - ``signoff run ... --record --only bench,size,placement,routing,power,slack,constrained,exceptions,goals`` on route-1.8-base-2 and route-1.8-compact-6: nine checks passed each; 15 figures each written to runs/signoff.csv
     - +55.4 / +50.8
     - 0
     - +13.0 / +12.6
     - 0
     - 0
     - 8,822 / 8,913
     - 43,593
     - 50,191 / 50,929
     - release_1_8.rst
   * - clean-fe2b0e4
     - 4
     - ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone: both configurations from synthesis; SIGNOFF PASS for each with the release bars, 31 checks each, record 17 of 17; every own check passed; DEFs equal to the working tree's
     - +55.4 / +50.8
     - 0
     - +13.0 / +12.6
     - 0
     - 0
     - 8,822 / 8,913
     - 43,593
     - 50,191 / 50,929
     - release_1_8.rst
   * - slot-drop-1.8-1 to slot-drop-1.8-3
     - 4
     - ``make CONFIG=compact slot-drop`` on route-1.8-compact-6: sign-off's ``ir`` alone with the bump array shifted by 163, 326 and 489 um; each PASS, worst VSS 1.60%
     - not run
     - not run
     - not run
     - 0 (global route)
     - 0
     - 8,913
     - 43,593
     - 50,929
     - release_1_8.rst
   * - drc-1.8-base-2 to drc-1.8-base-14
     - 4
     - ``signoff run signoff/calambac_dict.toml --only drc --seed N -j 3`` on the GDS of route-1.8-base-2 for seeds 2 to 14: each PASS with 0 violations; with seed 1 of clean-fe2b0e4, 219 of the 345 windows checked
     - not run
     - not run
     - not run
     - 0 (global route)
     - 0
     - 8,822
     - 43,593
     - 50,191
     - release_1_8.rst
   * - drc-1.8-compact-2 to drc-1.8-compact-14
     - 4
     - ``signoff run signoff/calambac_dict_compact.toml --only drc --seed N -j 3`` on the GDS of route-1.8-compact-6 for seeds 2 to 14: each PASS with 0 violations; with seed 1 of clean-fe2b0e4, 194 of the 289 windows checked
     - not run
     - not run
     - not run
     - 0 (global route)
     - 0
     - 8,913
     - 43,593
     - 50,929
     - release_1_8.rst
