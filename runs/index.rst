Runs
====

One row a run of the flow that decided something, newest last. Slack is at the
SS corner with 5% OCV and 30 ps setup uncertainty, from estimated parasitics
up to global route and from extracted parasitics after routing. Area is the
standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - ``harq_lane``
     - f6abc3e
     - global placement
     - +24.5
     - 0.0
     - not built (no tree)
     - not routed
     - not run
     - 6,599
     - ``harq_lane_place_1.rst``, ``harq_lane_first_synthesis.rst``
   * - 1
     - ``harq``
     - 8d273f1
     - global placement
     - +56.7
     - 0.0
     - not built (no tree)
     - not routed
     - not run
     - 2,111 (spine)
     - ``harq_place_1.rst``
   * - 2
     - ``harq_lane``
     - d364711
     - routed, extracted, signed off
     - -68.5 (sign-off)
     - -0.09
     - +2.2 (FF)
     - 0
     - 0
     - 7,988
     - ``harq_lane_route_1.rst``, ``harq_lane_signoff_1.rst``, ``harq_lane_signoff_2.rst``
   * - 2
     - ``harq``
     - 177315b
     - routed, repaired, partial sign-off (on the first routed lane's views)
     - +15.0 (sign-off +34.0)
     - 0.0
     - +10.6 (FF)
     - 0
     - 0
     - 2,404 (spine)
     - ``harq_route_1.rst``
   * - 3
     - ``harq_lane``
     - 2379c6d
     - routed, fill, GDS, views
     - -63.3
     - -0.08
     - -3.6 (FF)
     - 0
     - 0
     - 8,009
     - ``harq_lane_route_2.rst``, ``harq_lane_signoff_3.rst``
   * - 3
     - ``harq``
     - 2379c6d
     - routed, repaired, GDS, sign-off
     - +2.6
     - 0.0
     - +8.5 (FF)
     - 0
     - 0
     - 2,399 (spine)
     - ``harq_route_2.rst``
   * - 4
     - ``harq_lane``
     - bded4b4
     - routed, flavour swaps, fill, GDS, views
     - +1.0
     - 0.0
     - -0.8 (FF)
     - 0
     - 0
     - 7,627
     - ``harq_lane_cts_2.rst``, ``harq_lane_route_3.rst``
   * - 4
     - ``harq``
     - ff866b7
     - routed, repaired, GDS, partial sign-off and DRC on its own
     - +24.8 (sign-off)
     - 0.0
     - +10.5 (sign-off)
     - 0
     - 0 (router); sign-off LVS open on ``clk``
     - 2,378 (spine)
     - ``harq_route_3.rst``
   * - 5
     - ``harq_lane``
     - 0ecc9aa
     - last fixes on the routed lane (change stage), fill, GDS, views, sign-off
     - +11.4 (sign-off)
     - 0.0
     - +10.3 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,628
     - ``harq_lane_fix_1.rst``
   * - 5
     - ``harq``
     - 0ecc9aa
     - new grid, placement to GDS, sign-off without decks, decks on their own
     - +12.7 (sign-off)
     - 0.0
     - +10.7 (sign-off, FF)
     - 0
     - 0 (router); LVS passes
     - 2,390 (spine)
     - ``harq_route_4.rst``
   * - 6
     - ``harq``
     - 677330e
     - drivers and repeaters at the lane pins, placement to GDS, full sign-off
     - +13.5 (sign-off)
     - 0.0
     - +8.5 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 2,403 (spine)
     - ``harq_route_5.rst``
   * - ECO 1
     - ``harq_lane``
     - 68659a6
     - ECO patch placed and routed on the frozen lane, flavour swaps, full sign-off
     - +12.0 (sign-off)
     - 0.0
     - +9.2 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,643
     - ``harq_lane_eco_1.rst``
   * - ECO 1
     - ``harq``
     - d19c427
     - the frozen top's database with the ECO lane, full sign-off
     - +13.5 (sign-off)
     - 0.0
     - +8.5 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 2,403 (spine)
     - ``harq_lane_eco_1.rst``
   * - clean 1
     - ``harq_lane``
     - b131b29
     - ``make signoff`` from an empty build folder: every stage to GDS, full sign-off, outputs equal to lane run 5
     - +11.4 (sign-off)
     - 0.0
     - +10.3 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,628
     - ``harq_signoff_clean_1.rst``
   * - clean 1
     - ``harq``
     - b131b29
     - the same run: top to GDS on that lane, full sign-off, outputs equal to top run 6
     - +13.5 (sign-off)
     - 0.0
     - +8.5 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 2,403 (spine)
     - ``harq_signoff_clean_1.rst``
   * - clean ECO 1
     - ``harq_lane_eco``
     - 9e08d79
     - ``make signoff-eco`` on the build of clean run 1: the patch placed and routed by the change stage, full sign-off, outputs equal to ECO run 1
     - +12.0 (sign-off)
     - 0.0
     - +9.2 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,643
     - ``harq_eco_clean_1.rst``
   * - clean ECO 1
     - ``harq_eco``
     - 9e08d79
     - the same run: the frozen top's database with the ECO lane, full sign-off
     - +13.5 (sign-off)
     - 0.0
     - +8.5 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 2,403 (spine)
     - ``harq_eco_clean_1.rst``
   * - clock pin 1
     - ``harq_lane``
     - f98d7c8
     - global placement (``make ci-lane``) with ``clk`` on the south edge, pin checks
     - +30.8
     - 0.0
     - not built (no tree)
     - not routed
     - not run
     - 6,611
     - ``harq_clock_pin_1.rst``
   * - clock pin 1
     - ``harq``
     - f98d7c8
     - global placement on the early abstract (``make ci-top``), pin checks
     - +50.3
     - 0.0
     - not built (no tree)
     - not routed
     - not run
     - 2,122 (spine)
     - ``harq_clock_pin_1.rst``
   * - clock 3
     - ``harq_lane``
     - 10fe892
     - clock tree stage, tree by script (twelve trials before it)
     - +1.7
     - 0.0
     - +14.9 (FF)
     - not routed
     - not run
     - 7,449
     - ``harq_lane_cts_3.rst``
   * - clock pin 2
     - ``harq_lane``
     - 284ea3c
     - global placement (``make ci-lane``) with ``clk`` as two strips, pin checks
     - +41.2
     - 0.0
     - not built (no tree)
     - not routed
     - not run
     - 6,611
     - ``harq_clock_pin_2.rst``
   * - clock pin 2
     - ``harq``
     - 284ea3c
     - global placement on the early abstract (``make ci-top``), pin checks
     - +61.1
     - 0.0
     - not built (no tree)
     - not routed
     - not run
     - 2,122 (spine)
     - ``harq_clock_pin_2.rst``
   * - route 4a
     - ``harq_lane``
     - 10fe892
     - routed and repaired (one clock pin 0.120 um wide); the fix stage that moved bank feeds was taken back
     - +10.5
     - 0.0
     - +3.0 (FF)
     - 0
     - 0 (router)
     - not counted
     - ``harq_lane_route_4.rst``
   * - route 4b
     - ``harq_lane``
     - 00a9d7f
     - routed and repaired (clock pin of two strips); the fix stage stopped with ``clk`` open
     - +3.3
     - 0.0
     - -2.7 (FF)
     - 0
     - 0 (router), 324 in the fix stage
     - not counted
     - ``harq_lane_route_4.rst``
   * - route 5
     - ``harq_lane``
     - 6be18b1, ``flow/clock_trunk.tcl`` of 1e7c1ea
     - final lane and GDS (build 12); sign-off passes but ``record``, and drc and lvs after the GDS drew the clock pin's bar
     - +12.3
     - 0.0
     - +10.5 (FF)
     - 0
     - 0 (router, route and fix)
     - 7,479
     - ``harq_lane_route_5.rst``
   * - route 5
     - ``harq``
     - 6be18b1
     - final top and GDS on the route 5 lane; sign-off passes but ``levels`` and ``record``; hierarchy and clock-slew checks pass
     - +18.5
     - 0.0
     - +11.3 (FF)
     - 0
     - 0 (router)
     - 2,395 (spine)
     - ``harq_lane_route_5.rst``
   * - ECO 1.1
     - ``harq_lane_eco``
     - b22a569 on the lane of 1e7c1ea
     - ECO lane and GDS (build 13); sign-off passes but ``record``; patch proved, 2.38% of cells
     - +10.0
     - 0.0
     - +10.5 (FF)
     - 0
     - 0 (router)
     - 7,499
     - ``harq_lane_route_5.rst``
   * - clean 2
     - ``harq_lane``
     - 16b9a60
     - ``make signoff`` from an empty build folder (release 1.1): every stage to GDS, full sign-off, outputs equal to build 12 and 13
     - +12.3 (sign-off)
     - 0.0
     - +10.5 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,479
     - ``harq_signoff_clean_2.rst``
   * - clean 2
     - ``harq``
     - 16b9a60
     - the same run: top to GDS on that lane, full sign-off, outputs equal to build 12
     - +18.5 (sign-off)
     - 0.0
     - +11.3 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 2,395 (spine)
     - ``harq_signoff_clean_2.rst``
   * - clean ECO 2
     - ``harq_lane_eco``
     - 16b9a60
     - ``make signoff-eco`` from an empty build folder (release 1.1): frozen lane and top, the patch placed and routed by the change stage, full sign-off, outputs equal to build 13
     - +10.0 (sign-off)
     - 0.0
     - +10.5 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,499
     - ``harq_signoff_clean_2.rst``
   * - clean ECO 2
     - ``harq_eco``
     - 16b9a60
     - the same run: the frozen top's database with the ECO lane, full sign-off
     - +18.5 (sign-off)
     - 0.0
     - +11.3 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 2,395 (spine)
     - ``harq_signoff_clean_2.rst``
   * - clean 3
     - ``harq_lane``
     - 0ea52bb
     - ``make signoff`` in one fresh clone with an empty build folder (release 1.2), the first of the three release commands: every stage to GDS, full sign-off, databases equal to clean run 2
     - +12.3 (sign-off)
     - 0.0
     - +10.5 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,479
     - ``harq_signoff_clean_3.rst``
   * - clean 3
     - ``harq``
     - 0ea52bb
     - the same run: top to GDS on that lane, full sign-off, database equal to clean run 2
     - +18.5 (sign-off)
     - 0.0
     - +11.3 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 2,395 (spine)
     - ``harq_signoff_clean_3.rst``
   * - clean 3
     - ``harq_lane_eco``
     - 0ea52bb
     - ``make signoff-eco`` after ``make signoff`` in the same checkout (release 1.2): the patch placed and routed by the change stage, full sign-off, databases equal to clean ECO run 2
     - +10.0 (sign-off)
     - 0.0
     - +10.5 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 7,499
     - ``harq_signoff_clean_3.rst``
   * - clean 3
     - ``harq_eco``
     - 0ea52bb
     - the same run: the frozen top's database with the ECO lane, full sign-off
     - +18.5 (sign-off)
     - 0.0
     - +11.3 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 2,395 (spine)
     - ``harq_signoff_clean_3.rst``
   * - 1.3 build 1
     - ``harq_lane``
     - af1f791
     - route stage, its database lost (the script was edited while it ran)
     - -13.6
     - 
     - -11.4 (before repair)
     - 
     - 
     - 
     - ``harq_lane_route_6.rst``
   * - 1.3 build 3
     - ``harq_lane``
     - ee174e7
     - final lane, sign-off with ``--record``
     - -253.4 (sign-off)
     - 1.9
     - +3.6 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 7,179.7
     - ``harq_lane_route_6.rst``
   * - 1.3 build 4
     - ``harq_lane``
     - a29b6de
     - final lane from build 3's repair stage, sign-off
     - +20.4 (sign-off)
     - 0.0
     - +2.8 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 7,179.6
     - ``harq_lane_route_6.rst``
   * - 1.3 build 5
     - ``harq_lane``
     - 529c73d
     - final lane, sign-off
     - +10.9 (sign-off)
     - 0.0
     - -1.8 (sign-off, SS)
     - 0
     - 0 (sign-off)
     - 7,178.5
     - ``harq_lane_route_6.rst``
   * - 1.3 trunk
     - ``harq``
     - 21a7628
     - the top's trunk nets on a wide rule, top to GDS on build 5's lane, full sign-off
     - -3.0 (sign-off)
     - 0.0
     - +7.1 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 2,395 (spine)
     - ``harq_clock_trunk_1.rst``

Four records read runs without making one: ``harq_mutants_1.rst`` (the
surviving mutants of release 1.1, answered by a bench case and by proofs),
``harq_lane_clock_study_1.rst`` (hold cells, clock power and the late spread of
clean run 2's lane), ``harq_lane_clock_budget_1.rst`` (the clock power budget
of release 1.3 by means, on clean run 3's lane) and ``harq_lane_hold_margin_1.rst``
(the clock tree and route stages' hold estimates against the routed wires of
clean run 3's lane).
