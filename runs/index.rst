.. ----------------------------------------------------------------------
.. index.rst
.. Table of flow runs of argyle_ser
.. ----------------------------------------------------------------------

===========
Flow runs
===========

Each run that decided something is listed below with the furthest stage it
reached. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
10% on the SRAMs and the specification's uncertainty, ideal clocks before
the tree. Overflow is from a trial global route. DRC is the detailed
router's count and is empty before routing. Area is the standard-cell area
with taps, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - core_clk WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
   * - place-run4, FIR_TAPS 10
     - b8be8c5
     - placement
     - +60.6
     - 0
     - not timed
     - 0
     - none
     - 8,082
     - 51,290
   * - place-taps8, FIR_TAPS 8
     - a33c1f1 with 8 taps
     - placement
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - not read
     - 48,982
   * - place-taps9, FIR_TAPS 9
     - a33c1f1
     - placement
     - +109.7
     - 0
     - not timed
     - 0
     - none
     - 7,988
     - 50,302

   * - routed-1, FIR_TAPS 9
     - a33c1f1
     - GDS, sign-off timing and layout
     - +36.3 (sign-off, SS)
     - 0
     - +4.2 (FF)
     - 0
     - 0 at the router, 14,732 at sign-off's checker
     - 9,061
     - 62,330 (9,892 hold buffers)
   * - routed-2, clean checkout
     - 93bad5b
     - GDS, full sign-off, own scripts
     - +48.2 (sign-off, SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 at the router and the deck
     - 9,104
     - 62,811 (10,234 hold buffers)
   * - eco-1, on routed-2 (withdrawn)
     - 33c8a9e
     - ECO stage, flow timing only
     - +53.0 (flow, SS)
     - 0
     - -36.3 (flow, FF)
     - not run
     - 0 at the router
     - not read
     - 62,870 (59 new cells)
   * - t0 to t9, tree stage trials on routed-2's and pre2's placement
     - 4ac538c to 8231747
     - clock tree, t7 and t9 global route
     - +56.4 (flow, global route, t9)
     - 0
     - +9.9 (flow, FF, t9)
     - 0
     - none
     - not read
     - hold buffers 2,050 after the tree (t9)
   * - pre1, fanout bound 32 (withdrawn)
     - ee70a15
     - global route
     - +10.3 (flow)
     - 0
     - +10.0 (flow, FF)
     - 0
     - none
     - not read
     - 7,009 hold buffers after the tree
   * - pre2, wide nets shared among buffer copies
     - 8231747
     - global route
     - +13.5 (flow)
     - 0
     - -0.7 (flow, FF)
     - 0
     - none
     - not read
     - 7,022 hold buffers after the tree
   * - e1, ECO stage on routed-2's routed database
     - bf719e0
     - ECO round 1, stopped in routing to free memory for fin1
     - +48.2 (flow, extracted)
     - 0
     - +3.0 (flow, FF)
     - not run
     - not finished
     - not read
     - 1 new cell (slew repair)
   * - fin1, clean checkout
     - 398872b
     - GDS, full sign-off, own scripts; ECO round failed in routing, routed database passed on by hand
     - +76.8 (sign-off, SS)
     - 0
     - -7.6 (FF, 2 endpoints)
     - 0
     - 0 at the router and the deck
     - 8,510
     - 54,537 (2,112 hold buffers)
   * - e2, corrected ECO stage on fin1's routed database
     - e7c938d
     - ECO round 1, stopped in routing before landing
     - +76.8 (flow, extracted)
     - 0
     - -7.3 (flow, FF)
     - not run
     - not finished
     - not read
     - 3 new cells (1 slew, 2 hold)
   * - g1, global route with a slew margin of 15% on fin1's tree database
     - 20ed9d1
     - global route
     - +56.4 (flow)
     - 0
     - +9.9 (flow, FF)
     - 0
     - none
     - not read
     - 34 slew buffers in 18 nets (15 in 8 before)
   * - e3, ECO routing of the changed cells' nets only, on fin1's routed database
     - 20ed9d1
     - ECO round 1, DRT-1231, stopped in the retry
     - +76.8 (flow, extracted)
     - 0
     - -7.3 (flow, FF)
     - not run
     - 564 markers in the first pass
     - not read
     - 3 new cells (1 slew, 2 hold)
   * - e4, as e3 with the clock nets' spacing rules taken off
     - not committed
     - ECO round 1, DRT-1231, stopped in the retry
     - +76.8 (flow, extracted)
     - 0
     - -7.3 (flow, FF)
     - not run
     - 28 markers in the first pass
     - not read
     - 3 new cells (1 slew, 2 hold)
   * - e5, dry run of the full-route ECO round on fin1's routed database
     - 14d4362
     - ECO round 1 up to the router call
     - +76.8 (flow, extracted)
     - 0
     - -7.3 (flow, FF)
     - not run
     - not routed
     - not read
     - 3 new cells (1 slew, 2 hold)
   * - fin2, clean checkout, release 1.0
     - 20ed9d1, ECO stage from 743a54b
     - GDS, full sign-off (SIGNOFF PASS with the release bars), own scripts, views checked
     - +71.4 (sign-off, SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0 at the router and the deck
     - 8,516
     - 54,597 (2,153 hold buffers)
   * - eco1a, ECO 1 (REPLAY_TIMEOUTS) on the rebuilt 1.0 database, release 1.1
     - b9b2a14
     - GDS, full sign-off of the ECO (SIGNOFF FAIL on routing, DRC and record), own scripts
     - +79.9 (sign-off, SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0 at the router, 122 at sign-off's routing check, 9 in the deck's windows
     - 8,546
     - 54,912 (714 added, 399 removed)
   * - eco1b, ECO 1 with the nets beside the open nets kept as routed nets
     - 3b70e68
     - ECO route, stopped with DRT-1231 in the third pass
     - not timed
     - not timed
     - not timed
     - 0
     - 295 after the second pass
     - not read
     - not read
   * - f1, eco1a's 211 nets of sign-off's routing misses routed again as in eco1b
     - 3b70e68 route script
     - ECO route on eco1a's database, stopped with DRT-1231 in the third pass
     - not timed
     - not timed
     - not timed
     - 0
     - 97 after the second pass
     - not read
     - not read
   * - r2, ECO 1 route with the router's check in the routing session
     - draft of 4ed8a31, not committed
     - ECO route of eco1a's edit, stopped with DRT-0053 in the next route
     - not timed
     - not timed
     - not timed
     - 0
     - 3 in the routing session (138 read back)
     - not read
     - not read
   * - p2, eco1a's 217 marker nets routed again with every other net held
     - draft of 4ed8a31, not committed
     - ECO pass on eco1a's database
     - not timed
     - not timed
     - not timed
     - 0
     - 99 at the check after it
     - not read
     - not read
   * - p2b, p2 with the nets beside the marker nets kept as routed nets
     - draft of d30a2be, not committed (faulty hold)
     - ECO pass on eco1a's database, stopped by hand after a DRT-1231 retry
     - not timed
     - not timed
     - not timed
     - 0
     - not checked
     - not read
     - not read
   * - f, ECO 1 route of eco1d's edit with the nets near the open nets fixed, two iterations
     - 2c2ddb8 and scripts not committed
     - ECO route
     - not timed
     - not timed
     - not timed
     - 0
     - 228 at the check (21 minutes at six threads)
     - not read
     - not read
   * - g, pass over f's 105 marker nets, fixed as in f
     - 2c2ddb8 and scripts not committed
     - ECO pass on f's database
     - not timed
     - not timed
     - not timed
     - 0
     - 188 at the check (14 minutes at six threads)
     - not read
     - not read
   * - e, h and i, as f with eight iterations (h: SE nets held; i: 2,447 nets held)
     - 2c2ddb8 and scripts not committed
     - ECO route, stopped with DRT-1231 in the third iteration
     - not timed
     - not timed
     - not timed
     - 0
     - not checked (not timed)
     - not read
     - not read
   * - p3, p2b's pass with the nets of read-back 1.0 markers held
     - draft of 7cd2c69, not committed
     - ECO pass on eco1a's database, then the changed-net check
     - not timed
     - not timed
     - not timed
     - 0
     - 73 on 100 nets at the check after it
     - not read
     - not read
   * - eco1c, ECO 1 with the router's check and passes
     - 4ed8a31
     - ECO route with a faulty hold, stopped by hand after the first check
     - not timed
     - not timed
     - not timed
     - 0
     - 6,400 at the first check
     - not read
     - not read
   * - eco1d, ECO 1 with the check, passes and nets on M2 pin shapes held
     - d30a2be, then ed5b927 by hand
     - GDS, full sign-off of the ECO (SIGNOFF FAIL on routing, DRC and goals)
     - +79.4 (sign-off, SS)
     - 0
     - +2.4 (FF)
     - 0
     - 0 at the last check, 121 at sign-off's routing check, 28 in the deck's windows
     - 8,545
     - 54,908 (710 added, 399 removed)
   * - j, ECO 1 route of eco1d's edit, nets near the open nets fixed and those on M2 pins held
     - 59ff6e1 (scripts run from a copy)
     - ECO route and three passes, each followed by the check
     - not timed
     - not timed
     - not timed
     - 0
     - 44, 8, 3 and 0 at the checks (route 17.6 minutes at eight threads)
     - not read
     - not read
   * - eco1e, ECO 1 release run on the rebuilt 1.0 database, release 1.1
     - 25996c6
     - GDS, full sign-off of 1.0 and of the ECO (SIGNOFF PASS for both)
     - +83.1 (sign-off, SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 at the last check and at sign-off
     - 8,545
     - 54,908 (710 added, 399 removed, 1,804 nets rerouted)
   * - rel11, release check of 1.1 from a clean clone
     - 4b4b723
     - GDS, full sign-off of 1.0 and of the ECO (SIGNOFF PASS for both)
     - +83.1 (sign-off, SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 at sign-off
     - 8,545
     - 54,908, as eco1e
   * - s17a, 17 GBd grade at 941 ps, clean clone
     - 65f674c, 9895613
     - GDS, full sign-off failed on equivalence (scan restitching fault)
     - +70.3 (sign-off, SS, 941 ps)
     - 0
     - +5.6 (FF)
     - 0
     - 0 at the router and the deck
     - 8,509
     - 54,491 (2,131 hold buffers)
   * - r12a, release 1.2 from a clean clone
     - 1a043f7, f75ac8d, a2e7772
     - GDS, full sign-off (SIGNOFF PASS)
     - +106.5 (sign-off, SS)
     - 0
     - +5.7 (FF)
     - 0
     - 0 at the router and the deck
     - 8,553
     - 54,733 (1,722 hold buffers)
   * - r13a, release 1.3 from a clean clone
     - 10eb32b, 8a8bf21
     - GDS, full sign-off (SIGNOFF PASS)
     - +90.1 (sign-off, SS)
     - 0
     - +7.0 (FF)
     - 0
     - 0 at the router and the deck
     - 8,553
     - 54,699 (1,710 hold buffers)

The records of these runs are in place_fir_taps.rst, first_routed_pass.rst,
full_signoff_routed1.rst (the logic and deck groups on routed-1) and
second_routed_pass.rst, clock_tree_trials.rst (t0 to t9), closure_run.rst
(fin1 and fin2, and g1), eco_routing.rst (e2 to e5), eco1_run.rst (eco1a to
eco1e and trials t1, f1, r2, p2, p2b, p3, a to i and j of ECO 1, with the worst path of each class of the 1.1
database, and rel11), s17_run.rst (the grade's plan and run s17a), r12_run.rst (release 1.2, run r12a), r13_run.rst (release 1.3, run r13a),
hold_buffers.rst (hold buffers of routed-2 and fin1 by stage, class
and corner), power_grid.rst
(routed-2's drop figures), and, for the floorplan check's failing input,
check_floorplan_macro_in_channel.rst. Runs that are not flow runs have
records of their own: bench_seed_sweep.rst (every bench run over 20 seeds),
acceptance_reports.rst (Gray-bus and acknowledgment latency reports),
check_views.rst (hand-off views of routed-2, fin1, r12a and r13a read back) and
clock_tree_report_leaf_slow.rst (the clock-tree script on a bad input).
