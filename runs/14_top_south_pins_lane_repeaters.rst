=====================================================================
Run 14: the top's south pins and the lane's repeaters and swap loop
=====================================================================

1. Runs
=======

The top was built again from synthesis with the south pins spread and the first rows of the die cut (build/flow_te/rfd_top, commit c40eb8e, ten threads), on the views of the lane of run 13 (build/flow_l11). Beside it, the lane's ECO was run from the routed lane of run 11 with the repeaters and the swap loop of commit 8df7f06 (build/flow_l12/rfd_lane, four threads). A copy of the lane of run 13 (build/flow_l12t) served to try the swap loop first. Paths through the SRAMs rest on their typical-only views and are estimates.

2. The top's south pins
=======================

The stalled route of run 13 left 890 of its 922 violations within x 130 to 150 um and y 0 to 5 um, on M2 and M3 (eolKeepOut, shorts, metal spacing), between the nets of the display and compressed inputs and the input buffers' nets. The flow's pin placer had put the 692 south pins next to the logic that reads them, 112 of them in the 5 um span at x 130 um and 505 in the 25 um beside the header SRAM, while the 25 um at the column's east side held 40. Every one of those pins drops through M2 and M3 to an input buffer in the first rows, where the cells stood at 0.63 to 0.75 of the area.

Two changes went in. A new hook after pin placement (flow/common/io_spread.tcl) keeps the placed order of the south pins and fixes them at even steps over every free track of M5 and M7 across the whole column, above the header SRAM too, whose obstructions end at M4. The column now has 39 to 56 pins in each 5 um span. place.tcl also cuts the die's first five rows (up to 1.35 um), so that the pins' vias reach M2 and M3 clear of cells. A hard placement blockage there was tried first and stopped detailed placement, since the taps and end caps of those rows then lay outside any row (DPL-0004).

At placement the corner's first 3 um held cells at 0.19 to 0.45 of the area where run 12 had 0.63 to 0.75. Global route had no overflow. The tree's hold repair added 7,793 buffers (7,963 in run 12). It was slowed for a while on the scan input scan_in[9], whose first flop is now regs/read_data[1], at -40.0 ps, and it ended with every hold path at least +6.5 ps.

Global route read -60.9 ps of setup at scan_out[13] and +4.5 ps of hold (flow estimates). That output is driven by a lane's scan_out[1], and the lane view of run 13 gives it a clock-to-output 106 ps longer than the lane of record, whose views sign-off reads.

The detailed route (ten threads) ended at the router's 64th iteration in 2 h 21 min, after 52 reported passes, as the following table gives. Run 13's route had stood at 818 violations after 13 passes.

=====  ==========  ==========
Pass   Minutes     Violations
=====  ==========  ==========
1      23          29,558
2      27          5,829
3      20          4,817
4      13          201
5      3           30
6      1           26
10     1           15
20     1           11
52     1           11
=====  ==========  ==========

All 11 violations left lie where a wire passes within one track of a lane's outline or of a supply strap. Eight are beside pins of the display output at the column's north corners (disp_out_data[142], [166], [261], [268] and [511], one of them a short against lane 0's obstruction on M6), one runs along the column's west edge at y 150 um, one is beside cmp_data[0] at the column's south-west corner and one beside reg_rdata[20] and a VSS strap on the die's west edge. The router cannot move pins, and none of these lie in the corner of run 13. Pin spans that stay clear of the lanes' outlines and the straps by more than a track are the next change. They stand as the pending row of the top's routing check.

3. The lane's ECO
=================

The ECO of run 13 moved three scan output buffers to their pins and left ``repair_design`` to drive the long wires that the moves made. It strung eleven BUFx2 cells 6 um apart along the 82 um wire from luma_recon's pair_row_odd register to scan_out[1], which took 318 ps, and sign-off read -20.1 ps there. eco.tcl now feeds each moved buffer through BUFx6f repeaters at even steps of at most 25 um, three for scan_out[1], five for scan_out[2] and two for scan_out[3]. The flow's final report then read -0.2 ps before any swap. The lane's view gives scan_out[1] a clock-to-output 106 ps shorter than the lane of run 13.

``repair_timing`` had stopped in the global router's callback on every clean lane. A plain ``swapMaster`` in the same kind of session does not stop, so eco_timing.tcl now swaps the cells of each failing path itself, one threshold step at a time (RVT to LVT to SLVT), and takes back any swap that brings the worst hold slack under its starting value. It swapped 141 cells in two rounds and the flow read +0.1 ps. The loop also takes cells that drive clock nets when they lie on a failing path's clock branch. Its first round swapped 13 clock buffers to SLVT among 42 cells and made setup worse (-12.8 ps), which the second round more than recovered. Leaving the clock network out is the next change to the loop. The lane of record was made with the loop as committed.

A sign-off run of routing, electrical, slack and clocks on the new lane (so/lane12) passed routing with no open and no violation, every slew limit, setup at +2.3 ps at SS, hold at +8.4 ps at FF, and clocks. Electrical failed only on its pending row, which matched no miss, and that row is removed. The clock-layer report reads 25 of 110 trunk nets leaving M6 and M7 beyond pin access, as on the lane of run 13.

4. Whole runs
=============

The lane's whole run (``signoff run signoff/rfd_lane.toml -D build=build/flow_l12 -j 4 --record`` at commit 3f4b8f3) passed, with 28 checks passed and frozen, antenna, rebuilt, levels, goals and record not applicable. Among its figures are setup +2.3 ps at SS, hold +8.4 ps at FF, port skew 18.8 ps, clock slew 24.5 ps, a drop of 0.315% and 26.87 mW at TT on the sustained workload. The drop and the power rest on the typical-only SRAM models and are estimates. This lane is now the lane of record, and build/signoff/rfd_lane holds its run for the top's levels check. The scan shift check passes all four chains of its routed netlist in 1,207 cycles, and the chain check passes with lengths of 1,110 to 1,111 flops.

The top's whole run (``signoff run signoff/rfd_top.toml -D build=build/flow_te -D lane=build/flow_l12/rfd_lane -j 12 --record`` at commit 19f5bdf) is its first. It ended with SIGNOFF FAIL, 20 checks passed, equiv, rtl, structure, crossings, ir, clocks and electrical failed, and size, routing and slack open under their pending rows. Its checks are given in the following table.

===========  =======  ==========================================================================
Check        Result   Figure or miss
===========  =======  ==========================================================================
lock         pass
placement    pass
design       pass
grid         pass
bench        pass     16 of 16 items
macros       pass
parasitics   pass
corners      pass
coverage     pass
gatesim      pass     22 of 22 items
power        pass
lvs          pass
size         open     59,633 cells against 36,000, under its pending row
slack        open     setup and hold pass in the functional mode (setup +7.7 ps at SS at the intake's input register from cmp_valid, hold +3.1 ps at FF); hold in the shift mode fails by 470.8 ps at SS at 170 endpoints, led by reg_clk_reset_sync to handshake_reset_sync
structure    fail     18 lockup latches and 28 unread inputs (reg_wdata[10] and up) not listed under [[allow]]
crossings    fail     1,316 crossings in the functional mode with no entry, from the reset inputs into the synchronizers' first stages onward
electrical   fail     803 pins over 75 ps at SS, worst 245 ps at disp_out_data[114]
equiv        fail     16 of 606 lane inputs (the lanes' scan_in pins) differ from the synthesized netlist, which the top's scan stitching rewires
rtl          fail     1,089 of 9,492 registers' next states differ from the RTL, from fit_engine.cross_carry on, and 21 lane inputs
routing      open     the 11 router violations of section 2, under their pending row
clocks       fail     clock slew 77.0 ps at TT at scan_lockup_12/CLK, 1 of 10,051 pins
ir           fail     stopped, since its first bump sources lie on no wire of VDD or VSS
exceptions   pass
constrained  pass
sdc          pass
mutants      pass
drc          pass
levels       pass     on the lane of record's whole run
goals        pass
faults       pass
===========  =======  ==========================================================================

Every miss stands in signoff/pending with its figure.

The own scripts then ran on the final netlists. The scan shift check passes all 16 chains of the top with the lanes' routed netlists in 1,834 cycles, with chain lengths of 1,737 to 1,738 and 27,805 flops. Flat timing (scripts/flat_timing.tcl, sign-off's netlists and extractions of both levels) fails four of its six runs. In the functional mode setup misses by 31.5 ps at SS at scan inputs of registers inside lanes 2 and 3 (luma_recon/pair_index[5] first, -91.6 ps in all), where the top alone reads +7.7 ps, and passes at TT and FF. Hold passes in the functional mode at every corner, +3.1 ps at FF, and the lanes' own hold margin reads +8.4 ps at FF flat, as in the lane's run. The shift mode fails hold as the top's run does (-470.8 ps at SS). The run's figures are in runs/signoff.csv. Among them are 150.5 mW at TT on the sustained workload, 112.5 mW of it in the macros, an estimate on the typical-only SRAM models.

5. Report lines
===============

The tool's lines are given below::

    io: 692 south pins spread over 1421 track slots from 113.400 to 186.624 um
    south pin strip: 4 rows cut under 1.350 um
    [INFO RSZ-0032] Inserted 7793 hold buffers.                                (top, tree)
    Total          3668853        909407           24.79%             0 /  0 /  0   (top, global route)
    [INFO DRT-0199]   Number of violations = 11.                               (top, last pass)
    eco: place12523 fed through 3 repeaters
    eco: round 1 swapped 42 cells, setup -12.8 ps, hold 2.8 ps
    eco: round 2 swapped 99 cells, setup 0.1 ps, hold 2.8 ps
    SIGNOFF PASS rfd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
    FAIL  clock-layers   25 of 110 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted   (lane)
    FAIL  clock-layers   46 of 108 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted   (top)
    PASS  rfd_lane scan shift: 4 of 4 chains pass in 1207 cycles, 56 s

The top's worst setup path at SS in the functional mode (sign-off, timing/func/SS/setup.rpt) is this one::

    Startpoint: cmp_valid (input port clocked by fabric_clk)
    Endpoint: intake/fabric/input_data[88]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by fabric_clk)
         1    2.1585    0.0187    0.0076    0.8685 v cmp_valid (in)
                        0.0116    0.0001    1.2887 ^ intake/fabric/input_data[88]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                 -0.0235    1.2964   library setup time
                                            1.2964   data required time
                                           -1.2887   data arrival time
                                            0.0077   slack (MET)

6. Before and after
===================

The figures of the lane of record and the top before and after this run are given in the following table.

=====================================  =======================  =======================
Figure                                 Before (runs 11 to 13)   After (run 14)
=====================================  =======================  =======================
Lane slew misses at SS                 16, worst 192 ps         0
Lane setup at sign-off, SS             +3.6 ps                  +2.3 ps
Lane hold at sign-off, FF              +12.1 ps                 +8.4 ps
Lane whole run                         FAIL, electrical         SIGNOFF PASS
Lane trunk wire outside M6 and M7      243 um on 24 nets        80.1 um on 25 nets
Top south pins in the busiest 5 um     112                      56
Top violations after pass 4            1,696                    201
Top violations at the end              818, stopped             11 after 52 passes
Top GDS                                none                     written
Top trunk wire outside M6 and M7       not measured             505 um on 46 of 108 nets
=====================================  =======================  =======================

7. What failed or went unchecked
================================

- The top's detailed route leaves 11 violations at pins beside the lanes' outlines and a strap. Its pin spans were not changed in this run.
- The swap loop also swapped 13 clock buffers to SLVT on the lane of record. Their effect on the tree was judged only by the lane's sign-off run, which passes clocks and slack.
- The top was built against the lane views of run 13 and signed off with those of the lane of record. Their LEFs are the same, and the top's global-route slack (-60.9 ps) is not a figure of the lane of record.
- The top's clock trunks were not redrawn by the ECO, and its own-check report fails.
- The flat timing and the top's scan shift of section 4 read sign-off's own netlists and extractions. The SI paths that fail flat were not traced.
- The top's misses in structure, crossings, electrical, equivalence, rtl, ir, clocks and shift-mode hold were not looked into beyond the run's own lines.
