==============================================
Run table
==============================================

Each run that decided something is listed in the following table. Timing is the flow's own report at its slow corner with the grade script (SS, 5% OCV and the 7% aging derate), with ideal clocks before the tree and propagated clocks after it, and with estimated parasitics. Hold is the count of violating endpoints before the clock tree and the worst slack in ps after it. Overflow and DRC are not measured before global routing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 12 12 9 7 16

   * - Run
     - Stage
     - WNS, ps
     - TNS, ps
     - Hold
     - Overflow
     - DRC
     - Cell area, um2
   * - so_top_bench (d66127e)
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - so_top_bench2 (11abf00)
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rfd_lane synthesis (32400dc)
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 3,851
   * - rfd_top synthesis (d66127e)
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 6,986
   * - rfd_lane placement (55f3e34)
     - detailed placement
     - -23
     - -1,193
     - 181
     - not run
     - not run
     - 4,184
   * - rfd_top placement (55f3e34)
     - detailed placement
     - -76.5 (-2,431 with placed lane views)
     - -3,352
     - 1,354
     - not run
     - not run
     - 24,793 over all levels
   * - rfd_lane scan, before chroma fix (4f13c26)
     - detailed placement
     - -73.6
     - -1,946
     - not judged
     - not run
     - not run
     - 4,648
   * - rfd_lane scan (284f732)
     - detailed placement
     - -40.0
     - -2,580
     - not judged
     - not run
     - not run
     - 4,693
   * - rfd_lane scan (284f732)
     - clock tree and repair
     - -15.9
     - -123
     - +14.7 at FF
     - not run
     - not run
     - n/a
   * - rfd_top scan, ABC speed (284f732)
     - detailed placement
     - -223.0
     - -22,656
     - not judged
     - not run
     - not run
     - n/a
   * - rfd_top scan, ABC target 750 ps (a setting of a85a8b3 not kept)
     - detailed placement
     - -223.0, same netlist
     - -22,656
     - not judged
     - not run
     - not run
     - n/a
   * - rfd_top scan, ABC speed (284f732)
     - clock tree, stopped
     - -403 in repair
     - not read
     - -86 in repair
     - not run
     - not run
     - n/a
   * - rfd_top scan, ABC area (8f7136d)
     - detailed placement
     - -254.2
     - -32,730
     - not judged
     - not run
     - not run
     - n/a
   * - rfd_lane (a85a8b3)
     - global route and repair
     - +0.1
     - 0
     - not read
     - 0
     - not run
     - n/a
   * - rfd_lane (a85a8b3)
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 2
     - n/a
   * - rfd_top, merge and intake fixed (7985cb6)
     - detailed placement
     - -28.7
     - -69.5
     - not judged
     - not run
     - not run
     - n/a
   * - rfd_top, first tree on that outline (0ea4647)
     - clock tree
     - not reached
     - n/a
     - n/a
     - n/a
     - n/a
     - DPL-0036
   * - rfd_lane, refill into an empty entry (cea8792)
     - detailed placement
     - -58.3
     - -637
     - not judged
     - not run
     - not run
     - 4,678
   * - rfd_top, wider outline, ungated (0ea4647)
     - detailed placement
     - -156.5
     - -3,094
     - not judged
     - not run
     - not run
     - 10,054 own
   * - rfd_lane, tree skipped (cea8792)
     - clock tree and repair
     - -64.4
     - -783
     - +8.0 at FF
     - n/a
     - n/a
     - n/a
   * - rfd_lane, tree skipped (cea8792)
     - global route and repair
     - -27.1
     - -31.6
     - -11.8 with margin
     - 0
     - not run
     - n/a
   * - rfd_top, old lane views (5ed320a)
     - clock tree and repair
     - -105 in core_clk
     - -3,105
     - +15.0
     - n/a
     - n/a
     - n/a
   * - rfd_top, old lane views (5ed320a)
     - global route
     - stopped
     - n/a
     - n/a
     - DRT-0073
     - n/a
     - n/a
   * - rfd_lane, tree fixed (5ed320a)
     - clock tree and repair
     - +1.6
     - 0
     - not read
     - n/a
     - n/a
     - n/a
   * - rfd_lane, stream buffer region (not kept)
     - placement repair
     - -160.2
     - n/a
     - not judged
     - n/a
     - n/a
     - n/a
   * - rfd_top, tree with -balance_levels (trial, not kept)
     - clock tree, no repair
     - n/a
     - n/a
     - 4,661 misses, -250.6
     - n/a
     - n/a
     - n/a
   * - rfd_top, tree with -no_insertion_delay (trial, not kept)
     - clock tree, no repair
     - n/a
     - n/a
     - 5,227 misses, -460.1
     - n/a
     - n/a
     - n/a
   * - rfd_top, fit engine region (not kept)
     - placement repair
     - -249.1
     - -17,908
     - not judged
     - n/a
     - n/a
     - n/a
   * - rfd_lane, tree skipped (cea8792)
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 0
     - n/a
   * - rfd_lane, tree fixed (5ed320a, build/flow_l3)
     - global route
     - +8.6
     - 0
     - +15.0
     - 0
     - n/a
     - not read
   * - rfd_lane, tree fixed (5ed320a, build/flow_l3)
     - detailed route
     - +3.6
     - 0
     - +12.1 FF
     - n/a
     - 0
     - 5,342
   * - rfd_top, 60% density (1dd2330, build/flow_ta)
     - detailed placement
     - -107.7
     - -934
     - 0
     - n/a
     - n/a
     - n/a
   * - rfd_top, 70% density (1dd2330, build/flow_tb)
     - detailed placement
     - +50.1
     - 0
     - 0
     - n/a
     - n/a
     - n/a
   * - rfd_top, 70% density (2390b3d, build/flow_tb)
     - clock tree
     - -179.1 (scan), +12.9 core_clk
     - -1,035
     - +39.5 SS, +14.9 FF
     - n/a
     - n/a
     - n/a
   * - rfd_top, SRAM pin by database edit (1dd2330, failed)
     - clock tree repair
     - stopped, EST-0104
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rfd_top, 70% density, old lane master (2390b3d, failed)
     - global route
     - stopped, DRT-0073
     - n/a
     - n/a
     - not reached
     - n/a
     - n/a
   * - rfd_top, rebuilt against the new lane (3a53159)
     - detailed placement
     - -50.5
     - -87.8
     - 0
     - n/a
     - n/a
     - n/a
   * - rfd_top, rebuilt against the new lane (3a53159)
     - clock tree
     - -328.3 (scan), +5.1 core_clk
     - -1,797
     - +39.8 SS
     - n/a
     - n/a
     - n/a
   * - rfd_top, rebuilt against the new lane (3a53159, failed)
     - global route
     - stopped, DRT-0073
     - n/a
     - n/a
     - not reached
     - n/a
     - n/a
   * - rfd_lane ECO, 56 buffers moved (1dd2330, failed)
     - incremental global route
     - n/a
     - n/a
     - n/a
     - GRT-0232
     - n/a
     - n/a
   * - rfd_lane ECO, layer arguments (1dd2330, failed)
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped, DRT-0509
     - n/a
   * - rfd_lane ECO, 3 buffers moved (3a53159, unfinished)
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 228 after pass 1
     - n/a
   * - rfd_lane ECO, neighbours rerouted (1e1fb31, failed)
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 246 after 64 passes
     - n/a
   * - rfd_lane ECO, unchanged cells locked (76e3168, failed)
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 224 after 64 passes
     - n/a
   * - rfd_top, clipped lane abstract (1e1fb31)
     - global route, 25% held back
     - not reached
     - n/a
     - n/a
     - stopped after 30 rounds
     - n/a
     - n/a
   * - rfd_top, clipped lane abstract (55604f3)
     - global route and setup repair
     - -9.3
     - -16.2
     - +6.5 under a 15 ps margin
     - 0
     - n/a
     - n/a
   * - rfd_top, clipped lane abstract (76e3168)
     - global route, hold margin 5 ps
     - -9.3
     - -16.2
     - +5.0, 76 buffers
     - 0
     - n/a
     - n/a
   * - rfd_top, clipped lane abstract (76e3168, unfinished)
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 1,201 after pass 5
     - n/a
   * - rfd_lane ECO, clock rules off (8080de4)
     - detailed route and sign-off routing, electrical, slack
     - -7.5 at sign-off
     - n/a
     - +11.6 at sign-off
     - n/a
     - 0
     - n/a
   * - rfd_lane ECO, sign-off extraction (variant of runs/13, build/flow_l6, failed)
     - sign-off routing, electrical, slack, clocks
     - -11.8 at sign-off
     - -313 at sign-off
     - +11.6 at sign-off
     - n/a
     - 0
     - n/a
   * - rfd_lane ECO, edits before the route (variant of runs/13, build/flow_l7, failed)
     - sign-off routing, electrical, slack, clocks
     - -9.9 at sign-off
     - -64 at sign-off
     - not read
     - n/a
     - 142 opens
     - n/a
   * - rfd_lane cell swap on build/flow_l7 (variant of runs/13, build/flow_l9, not kept)
     - sign-off routing, electrical, slack, clocks
     - +6.2 at sign-off
     - 0
     - +11.6 at sign-off
     - n/a
     - 142 opens
     - n/a
   * - rfd_lane ECO, trunk guides redrawn (variant of runs/13, build/flow_l10, failed)
     - final stage
     - -88.5
     - -2,062
     - not read
     - n/a
     - 0
     - n/a
   * - rfd_lane ECO, mended order (b01763a, build/flow_l11)
     - sign-off routing, electrical, slack
     - -20.1 at sign-off (scan_out[1]), -1.1 inside
     - -21
     - +8.4 at sign-off
     - n/a
     - 0
     - n/a
   * - rfd_top, detailed route again (5285090, build/flow_td, stopped)
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 818 after pass 13
     - n/a
   * - rfd_top, eleven-pass diagnostic route (5285090, build/flow_td)
     - detailed route held to eleven passes
     - not read
     - not read
     - not read
     - n/a
     - 922 after pass 11
     - n/a
   * - rfd_lane ECO with repeaters and swap loop (8df7f06, build/flow_l12)
     - final stage
     - 0.0 (flow estimate)
     - 0
     - +2.8
     - n/a
     - 0
     - 5,361
   * - rfd_lane of record, whole sign-off run (3f4b8f3, build/flow_l12)
     - sign-off
     - +2.3 at sign-off
     - 0
     - +8.4 at sign-off
     - n/a
     - 0
     - 5,361
   * - rfd_top, south pins spread (c40eb8e, build/flow_te)
     - global route
     - -60.9 (scan_out[13], lane view of run 13)
     - -137
     - +4.5
     - 0
     - n/a
     - 10,731
   * - rfd_top, detailed route and whole sign-off run (19f5bdf, build/flow_te)
     - sign-off
     - +7.7 at sign-off (functional mode)
     - 0
     - -470.8 (shift mode)
     - n/a
     - 11
     - 10,645
   * - rfd_top ECO, first attempt (c3288d8 with west pin moves, build/flow_tf)
     - ECO detailed route, stopped (DRT-0206)
     - not read
     - not read
     - not read
     - n/a
     - 636 after pass 4
     - n/a
   * - rfd_top ECO, second attempt (b934b5a, build/flow_tg)
     - ECO detailed route, ended for want of memory
     - not read
     - not read
     - not read
     - n/a
     - not reached
     - n/a
   * - rfd_top ECO, third attempt (b934b5a, build/flow_tg)
     - ECO detailed route, stopped (DRT-0206)
     - not read
     - not read
     - not read
     - n/a
     - 284 after pass 7
     - n/a
   * - rfd_top, whole sign-off run with run 15's settings (b934b5a, build/flow_te)
     - sign-off
     - +7.7 at sign-off (functional mode)
     - 0
     - +3.1 at FF (both modes)
     - n/a
     - 11
     - 10,645
   * - rfd_lane, credit select (b67a3b9, build/flow_l13)
     - detailed placement
     - -86.8
     - -4,237
     - not judged
     - not run
     - not run
     - n/a
   * - rfd_lane, credit select, 70% and 75% density (b67a3b9, variants, not kept)
     - detailed placement
     - -62.0 and -67.6
     - -4,891 and -1,213
     - not judged
     - not run
     - not run
     - n/a
   * - rfd_lane, placement repair (4637480, build/flow_l13 and build/flow_l14)
     - detailed placement and setup repair
     - -6.6
     - -42.8
     - not judged
     - not run
     - not run
     - 4,694
   * - rfd_top of run 14, timed again on the lane of record (c40eb8e, build/flow_te)
     - detailed placement
     - -36.6 (scan_out[5])
     - -93.7
     - 0
     - not run
     - not run
     - 9,777
   * - rfd_top, pins spread, port repeaters, 8 um mesh (130d890, build/flow_th)
     - detailed placement
     - -20.9 (scan_out[6])
     - -68.5
     - 0
     - not run
     - not run
     - 10,047
   * - rfd_top, pins spread, port repeaters, 8 um mesh (130d890, build/flow_th)
     - global route and repair
     - -20.4 (lane 2's scan_in[2], flow's view with scan_en free)
     - not read
     - +5.0, 148 buffers
     - 0
     - n/a
     - n/a
   * - rfd_top, pins spread, port repeaters, 8 um mesh (130d890, build/flow_th)
     - detailed route and sign-off routing, electrical, clocks, ir
     - -21.75 (flow's final report, scan_en free)
     - -21.75
     - not read
     - n/a
     - 1
     - n/a
   * - rfd_lane, placement repair and trunk guides (4637480, build/flow_l14)
     - ECO and sign-off routing, electrical, slack, clocks
     - +4.0 at sign-off
     - 0
     - +12.4 at sign-off
     - n/a
     - 0
     - n/a
   * - rfd_lane, stage chain, pins by spacing table, moved trunk guides, two slew rounds (build/flow_lt, RTL of caf9905)
     - detailed placement
     - -4.8
     - -47.6
     - not read
     - n/a
     - n/a
     - n/a
   * - rfd_lane, same (build/flow_lt)
     - global route and repair
     - not read
     - not read
     - not read
     - 0
     - n/a
     - n/a
   * - rfd_lane, same (build/flow_lt)
     - ECO and sign-off routing, electrical, slack, clocks
     - +1.5 at sign-off
     - 0
     - +10.4 at sign-off
     - n/a
     - 0
     - n/a
   * - rfd_top, lane entry latches fixed, trunk limits of the tree (98b6a1a, build/flow_ti)
     - global route
     - not read
     - not read
     - not read
     - 0
     - n/a
     - n/a
   * - rfd_top, make signoff (29e0e20, build/flow/rfd_top)
     - global route and repair
     - -27.4
     - -50.5
     - not read
     - 0
     - n/a
     - n/a
   * - rfd_top, make signoff (29e0e20, build/flow/rfd_top)
     - ECO and whole sign-off
     - -60.5 at sign-off
     - -115.3
     - +7.7 at sign-off
     - n/a
     - 0
     - 11,332
   * - rfd_lane, scan outputs at 70% (cb067ca, second checkout)
     - global route and repair
     - +8.3
     - 0
     - not read
     - 0
     - n/a
     - n/a
   * - rfd_lane, scan outputs at 70% (cb067ca, second checkout)
     - ECO
     - +3.6
     - 0
     - +6.0
     - n/a
     - 0
     - n/a
   * - rfd_top on that lane (cb067ca, second checkout)
     - global route and repair
     - +10.3
     - 0
     - not read
     - 0
     - n/a
     - n/a
   * - rfd_top on that lane, make signoff (e5bec04, build/flow/rfd_top)
     - global and detailed route
     - +10.3
     - 0
     - not read
     - 0
     - 0
     - n/a
   * - rfd_top, same, ECO after a pin-access stop (74b692b)
     - ECO round 1
     - not read
     - not read
     - not read
     - n/a
     - 1,823 left
     - n/a
   * - rfd_top, same, cells moved before legalization (f45e61b)
     - ECO round 1, stopped by hand
     - not read
     - not read
     - not read
     - n/a
     - 1,865 from the first tenth
     - n/a
   * - rfd_top, same, cells moved just before the route (263768e, make top)
     - ECO round 1, stopped by hand
     - not read
     - not read
     - not read
     - n/a
     - 2,523, then 288
     - n/a
   * - rfd_lane, run 21 (712585b, make signoff)
     - ECO
     - +3.6
     - 0
     - +6.0
     - n/a
     - 0
     - 5,398.5
   * - rfd_top, run 21 (6902ad3 RTL, make signoff)
     - global and detailed route
     - +9.6
     - 0
     - not read
     - 0
     - 0
     - n/a
   * - rfd_top, run 21, ECO with no listed cell (d165707)
     - ECO round 1, stopped on a pin without access
     - not read
     - not read
     - not read
     - n/a
     - 2,777, then 334, then stop
     - n/a
   * - rfd_top, run 21, ECO with the cell listed (f7f2dcd)
     - ECO
     - +1.5
     - 0
     - +2.9
     - n/a
     - 0
     - 11,308.5
   * - rfd_top, run 22, ECO with wider trunk guides and an empty sizing table (6ec28bf)
     - ECO
     - +5.1
     - 0
     - -0.1
     - n/a
     - 0
     - not read
   * - rfd_top, run 22, ECO with trunk runs off straps and sizing (51a11f2)
     - ECO
     - +5.7
     - 0
     - +2.8
     - n/a
     - 0
     - 11,396.1

The sign-off function and CI runs are given in the following table.

=========================  ==============  ==================================================
Run                        Commit          Outcome
=========================  ==============  ==================================================
so_top_mut                 d66127e         mutants pass, 80% of control mutants, 5 survivors
so_lane_mut                e1d8567         mutants pass, 95% of control mutants, 2 survivors
mut_tests/so               74c8f18         mutants pass, 95% of control mutants, 2 survivors
so_lane_faults             e1d8567         planted fit-loop fault caught
so_lane_size               32400dc         size passes, 27,420 logic cells
so_top_size                32400dc         size cannot run without the lane's views
signoff_early_lane         before ed6bc5b  early fails sdc, no lane port budgets
early_lane, early_top      ed6bc5b         early passes at both levels
CI at 55f3e34              55f3e34         stopped, ORFS under make -j2
CI at 6647776              6647776         stopped by hand in the lane's tree repair
CI at b876bf5              b876bf5         CI PASS in 17 min
so_top_pkg, so_lane_pkg    e1e5b88         bench, mutants, fault pass after the package change
CI at e1e5b88              e1e5b88         CI PASS in 16 min
so/top_fit2                0c4de63         bench, mutants, fault pass after the fit engine changes
so/lane_fit2               0c4de63         bench, mutants, fault pass
so/top_chroma              fc143fb         bench and mutants pass after the chroma decoder change
cov/top2, cov/lane2        919213f         coverage 100% of lines, 578 of 579 and 295 of 296 branches
so/early_laneb             284f732         early fails sdc, no driving cell on the lane's clock
so/early_lane2             a85a8b3         early passes, driving cell back on the clock
so/lane_head               f168510         lane bench, mutants, fault pass at the current RTL
CI at f168510              f168510         CI PASS in 26 min, with scan flops and chains
signoff_old/rfd_lane       7795b2b         first whole run of the lane, SIGNOFF FAIL (runs/08)
signoff_old/lane_gatesim   901b801         gatesim passes 22 of 22 after the bench change
so/top_guard               901b801         bench and planted fault pass
so/lane_room, so/lane_mut  cea8792         bench passes at 1,163 cycles, mutants pass
so/top_nogate, top_mut2    0ea4647         bench and mutants pass with the ungated top
CI at 86f35ca              86f35ca         CI PASS in 30 min on three cores, clean clone, empty HOME
signoff/rfd_lane           efe02ca         recorded whole run, SIGNOFF FAIL, 25 pass, slack, clocks, electrical open
so/top_cov                 a03724e         coverage 100% of lines, 588 of 589 branches
signoff/rfd_lane           1dd2330         recorded whole run, SIGNOFF FAIL, 25 pass, electrical open, two stale rows
CI at 3a53159              3a53159         CI PASS in 35 min, clean clone, empty HOME
so/pend_top, so/pend_lane  6b1ec76         lock and design pass with the new pending rows
early_top                  39a45f4         early passes lock, exceptions, constrained and sdc with the new scan budgets
CI at 55604f3              55604f3         CI PASS in 35 min, clean clone, empty HOME
so/pend_top, pend_lane     76e3168         lock and design pass with the pending rows of run 12
so/lane_eco                8080de4         ECO'd lane: routing passes, slack -7.5 ps, 13 slew pins (runs/12)
so/pend_lane2              a9cec61         lock and design pass with the updated electrical row
mutants, both levels       325530f         bench and mutants pass, lane 30 of 30 and 20 of 20, top 30 of 30 and 19 of 20
so/lane_eco2, lane_eco3    variants        ECO'd lanes fail slack, lane_eco3 also routing with 142 opens (runs/13)
so/lane_eco4               variant         cell swap passes slack at +6.2 ps, routing fails on the same opens
pend13_top, pend13_lane    66e8b36         lock and design pass with the pending rows of run 13
so/lane_eco6               b01763a         ECO'd lane passes routing and slew, setup -1.1 ps and -20.1 ps at scan_out[1]
CI at 66e8b36              66e8b36         CI PASS in 77 min on a loaded machine, clean clone, empty HOME
pend13b_top, pend13b_lane  60de319         lock and design pass with the updated clock-layer row
pend13c_top, pend13c_lane  438fc3d         lock and design pass with the route_top row naming the corner
so/lane12                  8df7f06         lane of run 14 passes routing, slack and clocks, electrical fails only on its stale row
pend14_top, pend14_lane    431afcb         lock and design pass with the pending rows of run 14
signoff/rfd_lane           3f4b8f3         lane whole run of run 14, SIGNOFF PASS, 28 checks passed
CI at 431afcb              431afcb         CI PASS in 39 min, clean clone, empty HOME
pend14b_top                5337566         lock and design pass with the top routing row
signoff/rfd_top            19f5bdf         top's first whole run, SIGNOFF FAIL, 20 passed, 7 failed, 3 open
pend14c_top, pend14c_lane  3a202ab         lock and design pass with the pending rows of the top's whole run
flat timing, scan shift    19f5bdf         flat fails 4 of 6 runs (func SS setup -31.5 ps, shift hold); top scan shift 16 of 16 chains
pend14d_top, pend14d_lane  a9b8d33         lock and design pass with the flat timing row
hA/so                      106ad46         structure and crossings pass every item on the top of run 14
hB/so_equiv_d, so_rtl_*    106ad46         equiv and rtl pass every item with the lanes' scan_in held
hC/so                      77fc095         ir measures 2.73% and 2.75% against 1.6% on the top of run 14
grid_try/so                trial           ir 1.07% and 1.40% with M8 and M9 at an 8 um pitch (runs/15)
so_shift, first two forms   working tree    stopped by hand, one corner's timing over an hour, then over ten minutes (runs/15)
so_shift                   8156dd8         slack passes every item, shift hold +3.1 ps at FF (runs/15)
CI at 220315f              220315f         CI PASS in 28 min, clean clone, empty HOME
signoff/rfd_top (mesh)     c3288d8         stopped by hand, lvs fails on two shorts from the rebuilt mesh
signoff/rfd_top            b934b5a         top's whole run, SIGNOFF OPEN, 25 passed, 5 open (runs/15)
CI at a7e206f              a7e206f         CI PASS in 23 min, clean clone, empty HOME
pend15_top, pend15_lane    b23463b         lock and design pass with the pending rows of run 15
so_fn_lane, so_fn_top      b67a3b9         lock, design, bench, mutants and faults pass with the new stream buffer
CI at 4637480              4637480         CI PASS in 29 min, clean clone, empty HOME
flat timing (top16, 16s)   first form      6 of 6 runs pass with the scan paths into the lanes excepted (runs/16)
so_exc16                   first form      constrained fails on the fabric_clk latches' crossings into the lanes
flat timing (top16b)       final form      3 of 3 functional runs pass, setup +2.3 ps at SS
so_exc16b, ci/early16b     final form      exceptions, constrained and sdc pass on the routed top and on the netlist
so_l12_equiv16             b67a3b9         lane of record passes equiv and rtl against the new stream buffer
lane14                     4637480         rebuilt lane passes slack, routing, clocks, fails electrical on 5 pins by 0.66 ps
so_th                      d5305df         rebuilt top passes ir; routing, electrical, clocks open; ir's stale row fails
CI at d5305df              d5305df         CI PASS in 25 min, clean clone, empty HOME
so_l12_whole               62dd6e9         lane of record's whole run, SIGNOFF PASS, 29 passed, not recorded
so_th_whole                62dd6e9         rebuilt top's whole run, SIGNOFF FAIL, 25 passed, levels and record fail, 4 open
so_size                    90ba373         top size passes, 63,152 logic cells against 78,000, on build/flow_th
so_l14eco                  a68f84d         copy of flow_l14 after two slew rounds: electrical, slack, clocks pass
so_lt                      a68f84d         flow_lt: routing, electrical, slack, clocks pass, setup +1.5 ps
hA/so_final_top            before e0ee7f8  seed 12 fails at 1,172 cycles, coverage and mutants cannot run (runs/17)
hC/so_top, so_lane         e0ee7f8         RTL fix, bench fails only on the old TILES_DONE value
hA2/so_top, so_lane        8ecabd1         bench, coverage, mutants, faults pass at both levels
CI at 8ecabd1              8ecabd1         CI PASS in 24.5 min with coverage, clean clone, empty HOME
hA3/so_top, so_lane        bee50aa         bench, coverage, mutants, faults pass with the directed prefetch section
CI at bee50aa              bee50aa         CI PASS in 22.5 min, clean clone, empty HOME
so_ti                      98b6a1a         flow_ti before ECO: routing and clocks pass, 7 slew pins at SS, two stale rows
so_lane18                  8ecabd1         build/flow/rfd_lane: routing, electrical, slack (+0.7 ps), clocks pass
make signoff, lane         29e0e20         SIGNOFF PASS, 28 passed, recorded
make signoff, top          29e0e20         SIGNOFF FAIL: slack on 2 scan outputs, stale electrical row, crossings entry
make signoff, own checks   29e0e20         reset, scan shift, scan paths, floorplan pass; clock layers and flat func/slow fail
so_cross19                 bedb976 (tree)  crossings passes on the top with the freed counts by pattern
lane release               29e0e20         SIGNOFF PASS with the release bars (first try failed only record)
top release                bedb976         SIGNOFF FAIL, 30 passed, slack alone fails on 2 scan outputs
make handoff               29e0e20         every view written; Liberty passes at FF, fails at SS aged on 6 scan-output arcs
CI at f8ea268              f8ea268         CI PASS in 20.6 min, clean clone, empty HOME (25.9 min at the lane change beside other runs)
make signoff, lane         e5bec04         SIGNOFF PASS, 28 passed, recorded, setup +3.6 ps, hold +10.8 ps (run 20)
make signoff, lane         74b692b         SIGNOFF PASS, 28 passed, the same recorded figures
make signoff, lane checks  e5bec04         reset, scan shift 4 of 4, floorplan pass; clock layers fail, 12 of 150 nets
lane release               4953837         SIGNOFF PASS with the release bars, 29 passed
hv_handoff                 2a31204 (tree)  flat views on the databases of run 19: Liberty check passes at SS aged and FF, -3.2 ps worst
hv_cases                   2a31204 (tree)  both bad views fail the Liberty check (4,368 and 4,319 arcs beyond)
so_mut_top (clone)         e5bec04         bench and mutants pass, survivor 98 alone; probe bench finds no port difference
so_fix_top, so_fix_lane    d95d920         bench, mutants, coverage pass at both levels with the requeue fix (clone)
make signoff, lane         f45e61b         SIGNOFF PASS, 28 passed, the same recorded figures with the fixed bench
CI at 263768e              263768e         CI PASS in 31.9 min beside the top's ECO, clean clone, empty HOME
so_bench_old_rtl (clone)   6a62d2b new tb  the new lanes section fails on the three-bit count: TILES_DONE 76 for 77, STATUS 0x120, change stays pending
so_bench_fix (clone)       6902ad3         bench passes at both levels with the four-bit count, 12 runs a level
so_bad_ahead (clone)       6902ad3 copy    the section fails when asked for five tiles of luma ahead
so_fix_full (clone)        6902ad3         bench, coverage and mutants pass at the top, survivor 98 alone
CI at 710a0f5              710a0f5         CI PASS in 17.7 min, clean clone, empty HOME
make signoff, lane         d165707         SIGNOFF PASS, 28 passed, scan_en timed in the shift mode
release run, lane          b9f84a3         SIGNOFF PASS, 29 passed, with the release bars and the record
CI at 25fb684              25fb684         CI PASS in 18.9 min beside the top's ECO, clean clone, empty HOME
make signoff, top          f7f2dcd         SIGNOFF FAIL, 27 passed: setup -0.66 ps at 1 endpoint, slew at 2 pins, crossings in shift
rfd_top_cross21            d4d1e8a         crossings passes alone with the shift-mode entries
make handoff               bde528a         Liberty check passes at SS aged and FF, 4,380 arcs, 3.11 ps worst
CI at ba35291              ba35291         CI PASS in 12.3 min, clean clone, empty HOME
make signoff, top          51a11f2         SIGNOFF FAIL on the three pending rows that nothing fails under any more
make signoff-top           a02ac13         SIGNOFF PASS, 30 passed, setup +3.9 ps, slew 71.2 ps
make own-top               a02ac13         flat timing 6 of 6, clock layers 25 of 242 and 10.9 um
make handoff               51a11f2         Liberty check passes at SS aged and FF, 4,380 arcs, 3.11 ps worst
CI at a02ac13              a02ac13         CI PASS in 11.2 min beside the top's sign-off, clean clone, empty HOME
release run, lane          adfb465         SIGNOFF PASS, 29 passed, with the release bars and the record
release run, top           adfb465         SIGNOFF PASS, 31 passed, with the release bars and the record
CI at 4367b7a              4367b7a         CI PASS in 9.6 min beside the top's release run, clean clone, empty HOME
make top, final stage      16b7e13         same DEF and netlist as on 51a11f2, same GDS but for its dates
CI at 6fd573a              6fd573a         CI PASS in 15.0 min, clean clone, empty HOME
CI at 7f4488f              7f4488f         CI PASS in 17.5 min beside the lane's stages, clean clone, empty HOME
make signoff, lane         7f4488f         SIGNOFF PASS, 28 passed, setup +3.4 ps, hold +10.8 ps
make signoff, top          7f4488f         SIGNOFF PASS, 30 passed, setup +3.8 ps, hold +8.9 ps
make signoff, own checks   7f4488f         clock slew 6 of 6 at both levels, 42.64 and 41.76 ps; flat 6 of 6
make signoff, trunks       7f4488f         clock layers fail, 12 of 150 and 8.6 um, 23 of 245 and 9.2 um
make handoff               7f4488f         Liberty check passes at SS aged and FF, 4,380 arcs, 3.04 ps worst
CI at 5620cb6              5620cb6         CI PASS in 17.8 min, clean clone, empty HOME
=========================  ==============  ==================================================

The records are these.

- runs/01_bench_worst_compression.rst: the worst-compression set and the intake's rate.
- runs/02_synthesis_count.rst: the first cell count against the plan, and the choice of ``LANES``.
- runs/03_first_placement.rst: the first placement of both levels.
- runs/04_mutants.rst: mutants, survivors and the tests that caught three of them.
- runs/05_ci.rst: CI from a clean checkout, and the early checks.
- runs/06_scan_placement.rst: placement of both levels with scan flops and chains.
- runs/07_lane_routing.rst: the lane's global and detailed routing and its clock layers.
- runs/08_lane_signoff_trial.rst: the first whole sign-off run of the lane and its fixes.
- runs/09_timing_fixes.rst: the long paths at both levels and the top's tree.
- runs/10_first_full_pass.rst: clock trees, routing and the lane's whole sign-off run.
- runs/11_rebuilt_lane_top_outline.rst: the rebuilt lane's sign-off run and ECO, and the top's new outline.
- runs/12_top_pin_access_and_routing.rst: the lanes' pin access, the top's routing and scan budgets, and the lane's ECO.
- runs/13_lane_eco_clock_trunks_top_route.rst: the lane's ECO attempts, its clock trunks, the top's stalled detailed route and the new bench sections.
- runs/14_top_south_pins_lane_repeaters.rst: the top's south pins and routing, the lane's repeaters and swap loop, and the whole runs.
- runs/15_top_eco_mesh_signoff_config.rst: the top's sign-off settings, shift-mode hold, supply mesh and ECO, and its second whole run.
- runs/16_placed_timing_and_scan_false_path.rst: placed timing of both levels, the rebuilt top's placement and the scan paths into the lanes.
- runs/17_bench_worst_seed_and_fabric_reset.rst: the worst-compression seed, the luma refill, TILES_DONE after a fabric reset and the bench's time.
- runs/18_closure_classes_and_stage_runner.rst: pins against straps, the lanes' entry latches, the tree's buffers, trunk guides beside straps, the lane's slew rounds and the stage stamps.
- runs/19_make_signoff_and_release.rst: the first whole make signoff run, the east lanes' scan outputs, the release runs and the hand-off views.
- runs/20_top_on_scan_output_budget.rst: make signoff with the lane's scan-output budget, flat hand-off views, the surviving top mutant and the bench's requeue fault.
- runs/21_merge_count_scan_enable_rebuild.rst: the merge's tile count, scan_en timed in the shift mode, the SLVT share on the final databases, and both levels built again.
- runs/22_top_eco_sizing_trunk_strips.rst: the top's ECO sizes cells on the extraction and moves trunk runs off straps, and the top's sign-off passes.
- runs/23_clock_slew_every_corner.rst: clock pins held to the grade's 45 ps at every corner, the ECO's clock slew repair and both levels built again.
