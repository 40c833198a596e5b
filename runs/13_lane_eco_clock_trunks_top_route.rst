=======================================================================
Run 13: the lane's ECO, its clock trunks and the top's detailed route
=======================================================================

1. Runs
=======

The top's detailed route of run 12 had been stopped at the end of the last session, so it was started again from its global route (build/flow_td/rfd_top, eight threads). Beside it, the lane's ECO was run six times on copies of the routed lane of run 11 (build/flow_l6 to build/flow_l11), with four to seven threads, and a probe of the redrawn trunk guides ran on a further copy with three threads. The probe's time-out stopped it in its second routing pass at 94 violations, so the fourth attempt below carried the same change through. The attempts before the last used earlier versions of eco.tcl, and the last used the committed one. Every lane figure below comes from a sign-off run with ``--only`` on that copy, so none of them is a recorded sign-off figure. Paths through the SRAMs rest on their typical-only views and are estimates.

2. The lane's ECO with sign-off's extraction
============================================

The ECO of run 12 judged slew on placement estimates, which read the lane's worst pins under 64 ps where sign-off read 80 ps. The first attempt of this run read sign-off's own extraction of the ECO'd lane instead (``read_spef`` at each corner) and then repaired slew and setup. Every buffer that ``repair_design`` added had a new net with no parasitics (EST-0027), so the resizer judged those nets by wire load models and placed too few buffers. The routed result read 74 slew misses up to 172 ps at SS, led by a new buffer's net in the stream buffer, and setup failed by 11.8 ps. That copy (build/flow_l6) is not used.

3. The lane's clock trunks
==========================

The clock-layer report of run 11 found 24 of 110 trunk nets with wire on M4 and M5. Their guides already carry those layers, for example 31 um of M5 on clknet_3_4__leaf_core_clk_regs, while M6 and M7 were under 6% full. The global router gives the clock layers (``set_routing_layers -clock M6-M7``) only to a clock net that reaches no register clock pin, and a clock gate's clock pin is such a pin. Every net that drives a clock gate is therefore routed on the signal layers, and the router chose M5 for its vertical runs.

A second global route of the trunk nets alone, with only M6 and M7 open, changed nothing. The incremental router takes up only nets whose pins have moved, and it reported ``Routed nets: 0`` after the trunk nets had lost their wires, whether a pin had been taken off and put back or the driver had been set down on its own place. eco.tcl now redraws the guides of every trunk net itself. A horizontal run goes to M6 and a vertical one to M7, each gcell with a pin keeps a column of every layer, and each end of a run gets M6 and M7 for the via between them. The trunk nets then lose their wires, keep their non-default rules and are routed again by the detailed router.

4. The ECO from the lane of run 11
==================================

The third attempt (build/flow_l7, after a second that stopped on GRT-0703) moved the same three scan output buffers, repaired slew to 25% under the limit on placement estimates (153 misses, 147 buffers and 55 resized cells) and setup to 10 ps (9 cells swapped). Its resizer edits had been moved ahead of the incremental global route, since ``repair_timing`` had stopped there with GRT-0703. The new buffers' nets then got no guides, and the detailed router left 142 nets open, which routing reported (``opens: 142 of 41518 signal nets open``). Electrical passed on that copy, but with 142 nets open its slew figures do not stand. The edits are made inside the incremental route again, and ``repair_timing`` is no longer run there.

Setup on that copy failed by 9.9 ps at 12 endpoints in the luma decoder. The flow's final report read -9.89 ps and -63.96 ps of total slack, and sign-off -9.889 ps and -63.95 ps, so the final stage's extraction gives sign-off's setup figure. A new stage, flow/common/eco_timing.tcl, reads that extraction and repairs setup by swapping cells for others of the same footprint, which changes no wire. On the copy of that lane (build/flow_l9) it swapped 22 cells to a faster threshold voltage, and sign-off then passed slack with +6.2 ps at SS. That copy keeps the 142 opens and is not used. ``make eco`` now runs eco.tcl, the final stage, eco_timing.tcl and the final stage with GDS again.

The fourth attempt (build/flow_l10) made the edits inside the incremental route again and redrew the trunk guides. Its detailed route ended with 0 violations after 1,685, 1, 1 and 0 violations. The clock-layer report then read 77.5 um of trunk wire outside M6 and M7 beyond pin access, against 243 um before, with 1,087 um on M7 against 877 um, but still on 24 of 110 trunk nets. The remaining runs are short M5 and M4 pieces that the detailed router laid outside the guides, and the port net's 6 um of M4 between the clock pin and its input buffer. Its setup read -88.5 ps at the final stage. The paths ran through HB1xp67 and HB2xp67 cells that ``repair_design`` had added, because the ECO's session had not set the flow's list of cells not to use. Both ECO scripts now set it. The cell-swap stage then stopped with a segmentation fault in the global router's callback at the first swap.

The fifth attempt (build/flow_l11, eco.tcl of commit b01763a with four threads) moved the same three buffers and repaired slew with the flow's cell list. Its detailed route ended with 0 violations after 1,370, 113, 77, 2, 2 and 0. The final stage then read -13.1 ps of setup. The cell-swap stage stopped again on the same fault in the router's callback, with a placement estimate made first and also with every guide taken off, so its cause is not found, and that stage was not applied. The clock-layer report read 79.6 um outside M6 and M7 beyond pin access on 25 of 110 trunk nets, with 1,086 um on M7.

A sign-off run of routing, electrical and slack on that lane (``--only routing,electrical,slack``, so/lane_eco6) passed routing with no open net and passed every slew limit. The electrical item failed only on its pending row, which matched no failure. Setup failed by 1.1 ps at one register in the chroma decoder and by 20.1 ps at scan_out[1] in the functional mode, from luma_recon's pair_row_odd register through the moved output buffer. Hold read +8.4 ps at FF, against +11.6 ps before. The rerouted trunks are the likely cause of both changes, which was not checked path by path. This lane is the best routed lane so far but is not yet the lane of record, since it has no views, no whole run and misses setup.

5. The top's detailed route
===========================

The detailed route of run 12 was run again from the same global route with eight threads. It read the same 32,037 violations after its first pass and then fell slowly, as the following table gives. The last three passes took 13 to 16 minutes each and removed under 10% each, and the violations were spread over M2 to M7 (eolKeepOut, Short, Metal Spacing, EOL and cut spacing), most of them on M2 to M4. At 818 violations after 13 passes and 3 h 20 min the run was stopped as not converging.

The router's own report after the tenth pass of the stopped run (5_route_drc.rpt-10.rpt, 922 markers) places 890 of them within x 130 to 150 um and y 0 to 10 um, at the south edge of the column. The header SRAM stands at x 113.4 to 130.1 um and y 0 to 21.6 um, flush with that edge, with its pins on its east side at x 130 um. The 692 pins of the compressed input and the display input begin at x 130.2 um on M5 and M7, and 1,747 cells stand in those 200 um2. The SRAM's pin escape, the south pins and the intake's and pass-through's input registers all meet there, and the other markers are scattered (8 in the north-west corner of the column). The next change is to keep that corner less dense or to move the SRAM off the edge, judged at global route.

The route was started again with ten passes (``DETAILED_ROUTE_END_ITERATION=10``), twelve threads and no antenna repair after it, to give a routed database with its violations and the router's report of where they lie. That is a diagnostic build, not a flow setting, and it does not change the committed flow.

The passes of the stopped run are given in the following table.

=====  ==========  ==========
Pass   Minutes     Violations
=====  ==========  ==========
1      36          32,037
2      34          7,763
3      24          6,806
4      16          1,696
5      7           1,201
6      5           1,024
7      5           1,017
8      5           1,002
9      5           997
10     6           985
11     13          922
12     16          839
13     15          818
=====  ==========  ==========

6. The bench and the mutants
============================

Three surviving mutants got tests from the interface specification (commit 325530f). The lane's FIFO-space mutant of ``rfd_lane_out`` only slows the lane, and the throughput runs now fail above 1,170 cycles a tile. The worst-compression run then reads 1,183 cycles with the mutant and 1,163 without it. The stream buffer's prefetch-kill mutant is killed in the content run by tiles whose substreams carry one to eight beats of noise after their last code, with header lengths that count them, so that the codes end while words of the substream are still unread. With the mutant a stale word became the next tile's first word. The top's mutant of the synchronized freed count moves ``cmp_space`` by one beat within its margin. The stall run now has a fabric that takes each high flag as room for exactly the promised nine beats, sends chroma ahead of its luma so that nothing reads the FIFO, and walks the read count through every value modulo four in four rounds. With the mutant the flag promises one beat too many and the input stops, which the watchdog catches. With ten beats in place of nine the unmutated RTL fails too, so the test sits exactly at the promise.

Each kill was shown on a copy of the RTL with the mutant applied by hand. Both levels were then run with ``signoff run CONFIG --only lock,design,bench,mutants``. The lane passed with 30 of 30 and 20 of 20 mutants killed, and the top with 30 of 30 and 19 of 20.

The one mutant left at the top removes the fabric side's wait for the core side's reset. Both sides take their resets from the same inputs through their own three-stage synchronizers, and the core side stops within three core cycles (2.83 ns) of the input falling. The mutant's early clear acts at the fifth fabric edge at the earliest (4 ns), and its effect needs two or three more core edges to come back, so the core side has always stopped first. The ports are held throughout, and both versions leave reset in the same state. That reasoning was not tested by a run outside the specification.

The worst-compression run was also made at 20 seeds. It read 1,149 to 1,167 cycles a tile at 19 of them and 1,172 at seed 12, so the stated worst compression does not hold the tile time for every tile order and clock phase. The bench's eleven runs took 60 s together in these sign-off runs, against a budget of 40 s.

7. Report lines
===============

The tool's lines are given below::

    [INFO GRT-0014] Routed nets: 0                                              (trunk nets alone, pins unchanged)
    eco: 110 clock trunk nets redrawn, 110 runs moved up to M6 and M7
    FAIL  clock-layers   24 of 110 trunk nets leave M6 and M7 beyond pin access (run 11, 243 um)
    FAIL  clock-layers   25 of 110 trunk nets leave M6 and M7 beyond pin access (build/flow_l11, 79.6 um)
    fail slew/func/SS: 74 pins over; worst stream_buffer/_6840_/A2 0.1723 ns (at most 0.075)   (sign-off extraction)
    fail opens: 142 of 41518 signal nets open                                  (edits before the route)
    finish report_wns ... wns max -9.89                                        (flow, build/flow_l7)
    fail setup/func/SS: -0.009889 ns (at least 0)                              (sign-off, build/flow_l7)
    PASS  slack        36 of 36 items passed                                   (cell swap, build/flow_l9)
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)                             (cell swap, build/flow_l11)
    PASS  routing      5 of 5 items passed                                     (build/flow_l11)
    fail setup/func/SS: -0.001139 ns (at least 0), rice_chroma/slot[0][21]$_DFFE_PP_/QN to rice_chroma/k_cb[4]$_SDFFE_PP0N_/D
    fail output_setup/func/SS: -0.020051 ns (at least 0), luma_recon/pair_row_odd$_DFF_P_/QN to scan_out[1]
    [INFO DRT-0199]   Number of violations = 818.                             (top, pass 13)

8. Results
==========

The lane's figures before and after the ECO are given in the following table. Every figure is from a sign-off run with ``--only`` at SS aged for setup and slew and at FF for hold.

=================  ===============  ===============  ===============
Figure             Run 11 lane      ECO of run 12    ECO of run 13
=================  ===============  ===============  ===============
Folder             build/flow_l3    build/flow_l4    build/flow_l11
Routing            pass             pass             pass
Slew misses        16, 192 ps       13, 79.9 ps      0
Setup, ps          +3.6             -7.5             -1.1, -20.1 out
Hold, ps           +12.1            +11.6            +8.4
Trunk wire below   243 on 24        243.3 on 24      79.6 on 25
M6, um and nets
=================  ===============  ===============  ===============

9. Not run
==========

The lane of build/flow_l11 has no timing views, no GDS from its last stage, no whole sign-off run and no drc or lvs, and its setup misses were not repaired. The cell-swap stage has not run on a lane without opens. The top has no routed database, so its GDS, its whole sign-off run in both modes, flat timing, its clock-layer report and the scan shift on its final netlists were not run. The diagnostic route of the top ended after eleven passes (the first pass and ten more) with 922 violations, and wrote its routed database and its final-stage netlist and extraction, but its final report and GDS had not ended at this record's commit. It is not a database of record.
