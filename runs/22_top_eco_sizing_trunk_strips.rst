=====================================================================
Run 22: the top's ECO sizes cells, and moves trunk runs off straps
=====================================================================

1. Runs
=======

The build folder held the databases of run 21, and the stamps kept every stage of both levels but the top's final stage, whose inputs are the only ones that changed. ``make signoff SIGNOFF_CORES=8`` ran twice on that final stage, and a third time in part.

- On commit 6ec28bf the final stage ran from 17:35 to 18:25. Its second round sized nothing (section 3) and its trunk guides were wider (section 4). The run was stopped once the stage had ended, and its final database was kept for the clock-layer check.
- On commit 51a11f2 the final stage ran from 18:30 to 19:38, and the top's sign-off and own checks followed. The lane's sign-off and own checks ran beside the final stage, on the lane's kept results. The top's sign-off failed only on the three pending rows that the new layout no longer needs, and it was stopped.
- On commit a02ac13, which removes those rows, ``make signoff-top`` and ``make own-top`` ran on the same databases from 19:56. ``make handoff -j2`` ran on them from 19:39 to 19:50, beside the sign-off of commit 51a11f2.
- On commit adfb465, which records the top's figures, the release runs (``signoff run --release``) of both levels ran from 20:32, the lane's with four threads and the top's with eight.
- On commit 16b7e13, whose top ECO scripts differ from those of commit 51a11f2 in their comments alone, ``make top NUM_CORES=8`` ran the final stage again from 21:13 to 22:16. It wrote the same DEF and netlist, byte for byte, and the same GDS records but for the dates in their headers, so the results above stand for it.

2. Transition at two pins
=========================

The ECO repairs slew in three rounds. The first runs the resizer's repair on placement parasitics and routes the changed nets. The second reads the first round's extraction and, until this run, ran the resizer's repair again. The third swaps threshold voltages on the final extraction, which keeps every footprint and wire.

In run 21 the second round found 15 misses and mended them by splitting nets with new buffers. The resizer took the parasitics of the extraction for the nets that exist, but it has none for a net that it creates, and it says so (``EST-0027``, wire load models). It therefore sized each new buffer for the pin load at its end. One net from ``place37311`` (BUFx10) at y = 47.5 um to ``place37310`` (BUFx10) at y = 122.6 um had read 73 ps. A BUFx2 went in 15 um from the driver and took the other 60 um, mostly on M5, and sign-off read 92.3 ps at the end of that net. The third round could only swap the BUFx2 to SLVT.

At the top the second round now splits no net. It reads the extraction, and the driver of every pin at or over 71.25 ps (5% under the limit) moves up one drive strength of its own function and flavour at a time, until its net is inside the margin, no stronger cell is left, or hold would fall under where it began. Since every wire keeps the parasitics that it was extracted with, each step is timed on the real net. The same round then takes every endpoint under 10 ps of setup, and grows each cell on its path where that helps the endpoint by 0.2 ps or more without harming the worst setup or hold. The grown cells are legalized with every other cell locked, and their nets are routed again.

3. Setup margin of the swap round
=================================

The third round swaps cells on paths under a 5 ps margin. Its script gives that margin to ``find_timing_paths`` as 5e-12, in seconds, while the command takes the SDC's unit, which is ps, so it took up failing endpoints only. On the top of run 21 it stopped at +1.5 ps in the flow's view, and sign-off read -0.66 ps on the same path. A test on that database found no endpoint under ``-slack_max 5e-12`` and three endpoints (1.5, 3.6 and 4.9 ps) once the figure was given in ps. The top's swap round now passes the margin in ps. The lane's results of runs 20 and 21 were made with the margin as it was, and they pass their sign-off, so the common script is unchanged.

On commit 6ec28bf the second round's table of stronger cells was built when the script was read, before the design and its libraries were loaded, so it was empty and the round sized nothing. It is now built at its first use and fails if it finds no cell. A dry run of the round on the final database of run 21 grew ``wire58143`` to BUFx3 and took the slew of its net under 71.25 ps.

4. Clock trunks below M6
========================

In run 21 the three longest of the 28 trunk nets that left M6 and M7 were vertical M5 runs in M7 strips that lie beside a strap pair. The redrawn guides move a run beside a strap when its strip of gcells keeps at most one free track, and these strips kept two. The router used neither track, and took M5 under the strap instead: 4.5 um on ``clknet_1_0_1_fabric_clk``, 3.8 um on ``clknet_5_6_0_core_clk_regs`` and 1.3 um on ``clknet_1_0_0_fabric_clk``, each under the VDD M7 strap at x = 152.6 to 153.1 um or 131.2 to 131.8 um.

The first attempt, on commit 6ec28bf, widened every M6 and M7 run of a trunk net by one gcell on each side, on both trunk layers. The router then wandered lower, and the check read 34 of 242 trunk nets and 36.6 um. Those guides were taken out.

The top's ECO now moves, before its first route, every M6 or M7 run of a trunk net whose strip has fewer than four free tracks to the nearest strip within three gcells that has four, joined at both ends on both trunk layers. It moved 171 runs, and every run found such a strip. The check on the final top reads 25 of 242 trunk nets and 10.9 um. None of the strap runs remains. The longest is 2.8 um of M5 on ``clknet_1_0_1_core_clk_regs`` at x = 134.46 um, where a leaf net of fabric_clk (``clknet_5_23__leaf_fabric_clk``) holds the trunk's M7 track from y = 101.4 to 102.9 um. Leaf nets keep their wires in the ECO, so the trunk has to step round it.

5. The top's ECO
================

The first round was that of run 21 up to its route, with the listed flop moved one site, and it moved the 171 trunk runs of section 4. Its route went from 2,717 violations after the first pass through 341, 252 and 26 to none, in 22 min 35 s at 30.1 GB.

The second round read setup -30.5 ps and hold +2.8 ps on the first round's extraction, and found 23 pins at or over 71.25 ps behind 15 drivers. Fourteen drivers grew by one step, and ``place37311``, the BUFx10 of run 21's long net, grew in four steps to a BUFx24. ``fit_engine/_33966_`` (AOI21x1) has no stronger cell of its own function and stayed at 72.7 ps. The round then grew 99 cells on the paths of 26 endpoints under 10 ps. On the pass-through inputs each endpoint gained 20 to 34 ps, mostly by growing the hold buffers of the path from BUFx2 to BUFx3. The round ended at setup +0.1 ps in its own view, at ``scan_out[6]``, whose path no growth improved, with hold unchanged. Its route took 203 nets from 1,114 violations after the first pass to none in 15 min 25 s.

The swap round read setup +1.5 ps and hold +2.8 ps on the second round's extraction. With its margin in ps it swapped 4 cells, to +5.7 ps, and one driver for slew, after which no pin was at or over 71.25 ps. On commit 6ec28bf, where the second round had sized nothing, the same round began at -31.0 ps and ended at +5.1 ps after 103 swaps, with one pin left at 73.7 ps and hold at -0.1 ps in the flow's view.

6. Sign-off and own checks of the top
=====================================

The top passed every check of its sign-off on commit a02ac13 (SIGNOFF PASS, 30 passed). Setup is +3.9 ps at SS, from ``disp_in_data[233]`` into the pass-through stage, and the scan outputs pass by 12.2 ps. Hold is +8.0 ps at FF. In the shift mode the worst setup path starts at ``scan_en``, +2.229 ns at SS. The worst slew is 71.2 ps at SS, at ``fit_engine/_43671_/A1``. Crossings passes with the shift-mode entries. Clock slew is 40.0 ps at TT, port skew 10.1 ps at SS, drop 1.09% on VDD and 1.44% on VSS, and power 158.7 mW at TT (both estimates). Mutants catch 30 of 30 and 19 of 20 control mutants, with survivor 98 as before. The sign-off on commit 51a11f2, with the same databases, had failed only on the three pending rows for setup and slew, which nothing failed under any more. The release runs pass at both levels (SIGNOFF PASS, 29 passed at the lane and 31 at the top, the record included).

The own checks ran on the same databases. The scan shift passes all 16 chains with the lanes' netlists in 1,852 cycles. The scan-path check passes with 10,041 scan enable pins. The floorplan check passes with 52.0% utilization and an SLVT share of 2.1% over all final levels (5,270 of 255,113 cells). Flat timing passes all six runs, with setup +3.6 ps at SS and hold +8.0 ps at FF. The clock-layer check fails with 25 of 242 trunk nets and 10.9 um (section 4).

``make handoff -j2`` ran on the final databases beside the sign-off of commit 51a11f2 and took 11 minutes. The Liberty check passes at SS aged and FF with 4,380 arcs each, the worst clock-to-output 3.11 ps early at SS aged and 2.64 ps early at FF, at ``disp_out_data[125]``. The views' rising-edge insertion of core_clk is 464.6 to 628.8 ps at SS aged, against 468.5 to 633.4 ps in run 21. Its falling-edge figure reaches 693.7 ps, which scripts/view_figures.py gives as the range's upper end, since it takes both edges.

7. Report lines
===============

The tool's lines are given below::

    eco: 0 cells grown for slew, 0 for setup, setup -31.0 ps, hold -0.1 ps                            (6ec28bf, empty table)
    FAIL  clock-layers   34 of 242 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted (6ec28bf, wider guides)
    eco: 171 trunk runs moved to a strip with 4 free tracks, 0 found none within three strips
    eco: place37311 BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L for slew
    eco: no stronger twin of fit_engine/_33966_ (AOI21x1_ASAP7_75t_R)
    eco: passthrough/disp_out_data[16]$_DFF_P_/D from 1.8 to 33.9 ps
    eco: 17 cells grown for slew, 99 for setup, setup 0.1 ps, hold 2.8 ps
    eco: round 1 swapped 4 cells, setup 5.7 ps, hold 2.8 ps
    fail pending/setup/func/SS: nothing fails under the pending row rfd_top:slack:setup/func/SS: remove the row   (51a11f2)
    slack setup/func/SS pass 0.003891 ns (at least 0), disp_in_data[233] to passthrough/disp_out_data[233]$_DFF_P_/D
    electrical slew/func/SS pass 0 pins over; worst fit_engine/_43671_/A1 0.07119 ns (at most 0.075)
    SIGNOFF PASS rfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS rfd_top: 31 passed; not applicable: frozen, antenna, rebuilt                                  (release run)
    SIGNOFF PASS rfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals                  (release run)
    FAIL  clock-layers   25 of 242 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted
    PASS  flat                 6 of 6 runs pass
    PASS  liberty/slow     4380 arcs within the tolerance; worst setup +0.00 ps, hold -0.00 ps, clock-to-output -3.11 ps, insertion -0.00 ps

8. Results
==========

The figures before and after are given in the following table.

================================  ==========================  ==========================
Item                              Run 21                      Run 22
================================  ==========================  ==========================
Top sign-off                      FAIL, 27 passed             PASS, 30 passed
Top setup at SS                   -0.66 ps at 1 pass-through  +3.9 ps
                                  input
Top scan outputs at SS            +9.8 ps                     +12.2 ps
Top hold at FF                    +8.0 ps                     +8.0 ps
Top slew at SS                    92.3 ps at 2 pins of one    71.2 ps
                                  net
Flat timing                       5 of 6 runs, -0.7 ps        6 of 6 runs, +3.6 ps
Top clock trunks below M6         28 of 242, 20.6 um          25 of 242, 10.9 um
Swaps in the last ECO round       65                          4
Top SLVT share, all levels        2.1%, 5,302 cells           2.1%, 5,270 cells
Skew among the top's registers    82.1 ps                     83.1 ps
Top final stage                   1 h 13 min                  1 h 8 min
================================  ==========================  ==========================

9. Not done or not met
======================

- The clock-layer check fails at both levels. The top's longest run steps round a leaf net's wire, which the ECO does not route again, and no fix was tried for it. The lane was not built again.
- The lane's ECO keeps the common rounds, whose second round splits nets with buffers that have no parasitics yet and whose swap round takes up failing endpoints only. The lane passes its sign-off with them.
- The second round does not split nets. A pin whose driver has no stronger cell of its own function and which the swap round cannot take under the margin would stay. In this run one such driver (AOI21x1, 72.7 ps on the first round's extraction) went under the margin in the swap round.
- The sizing rounds let hold fall to where it stood before them in the flow's view (+2.8 ps). Sign-off reads +8.0 ps at FF.
- The layout of commit 6ec28bf was not signed off. Its clock-layer figure and the ECO lines above are from its final stage.
- The top's ECO moves trunk runs off straps in a second pass after the common guide redraw, which keeps its own one-track test, and it builds the strap keep-outs, the clock-driver test and the slow-pin search again in flow/rfd_top/eco.tcl. The common scripts hold the same code, but they are inputs of the lane's stages and of the top's route, and changing them would build both levels again. One test in flow/common/clock_guides.tcl, with one copy of each piece, belongs to the next rebuild of both levels.
