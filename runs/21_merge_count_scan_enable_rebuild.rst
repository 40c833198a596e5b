===================================================================
Run 21: the merge's tile count, scan_en in shift, and a new layout
===================================================================

1. Runs
=======

The build folder was empty at the start of this record, so ``make signoff SIGNOFF_CORES=8`` rebuilt both levels from synthesis. It started at 08:58 on commit 712585b, which leaves ``scan_en`` free in the shift mode. Each stage takes the files that its stamp names as they stand when it starts, and the later commits of this record reached the stages as follows.

- The lane's chain ran from 08:58 to 10:53, through its views. Its inputs are those of commit 712585b, whose flow, constraints and lane RTL match every later commit of this record.
- The top's synthesis started at 10:51, after commit 6902ad3 had brought in the merge's new count. Its final stage reads the empty pin-access list of commit d165707.
- The lane's sign-off and own checks ran beside the top's stages, on commit d165707, and the lane's release run (``signoff run --release``) followed on commit b9f84a3.

The top's global route read +9.6 ps of setup after repair with no overflow, and its detailed route took 1 h 23 min at 29.5 GB, from 29,546 violations after the first pass through 5,832, 4,501, 187, 20, 4 and 4 to none. Its final stage started at 13:16. The ECO's first route stopped at 13:55 on a pin without access point (section 7), so ``make top`` failed and the top's sign-off, which had begun on the missing final database, was stopped by hand. ``make signoff SIGNOFF_CORES=8`` started again at 13:56 on commit f7f2dcd, which lists that cell, with every stage but the top's final kept by its stamps. The lane's sign-off and own checks ran a second time beside it.

2. Tile completion in the merge
===============================

Each lane of the merge keeps a count of luma last beats sent less chroma last beats sent, which tells whether a last beat ends a tile. The count had three bits, for -4 to +3. The luma buffer frees a tile once chroma has fetched that tile's last averaged row, which is before chroma sends its last two rows of block 7. The luma of tiles n to n+3 can therefore all leave before the chroma last beat of tile n, the count reaches +4, and in three bits it reads as chroma ahead. That chroma last beat then completed nothing, so ``TILES_DONE`` stayed one short, ``STATUS.busy`` stayed high and a ``LANE_ENABLE`` write stayed pending until a reset.

Luma of tile n+4 needs tile n+1's slot, which frees only once chroma works in tile n+1, after the last chroma pair of tile n has gone into the lane's output FIFO, so +4 is the upper bound. Chroma of a tile needs that tile's last averaged luma band, and luma cannot take a pair of the next tile before its last pair of this one has been pushed, so chroma ends at most one tile before luma, and the lower bound is -1. The count now has four bits, the decode reads its top bit, and its range assertion is back, at -1 to +4.

Every other count, pointer, credit and FIFO whose range depends on how far luma runs ahead of chroma was read against its bound. The intake's outstanding and completed counts (8 bits) reach about 185, the chroma reconstruction's band count (0 to 7) reaches 6, the luma reconstruction's held tiles (2 bits) reach 3, and the stream buffer's 8 records, the intake's freed-record count (modulo 32, about 18 held) and its freed-beat count (modulo 128, about 52 held) are held by the intake's own credits. None depends on the merge's old bound, and none changed.

The bench's ``lanes`` run has a new last section, written from the interface specification. Lane 1 alone takes six tiles of the worst-compression set, on six consecutive fabric_clk cycles, with ``pix_ready`` high. The fabric follows ``cmp_space`` and holds the first tile's last two chroma beats until the luma of four tiles has left the pixel output, then sends the rest. The section checks ``TILES_DONE``, ``STATUS.busy`` and a later change of the enables to 0xd with three tiles on the new set. It fails when luma does not get four tiles ahead, so that the case cannot quietly vanish. The bench already had twelve runs, the most that sign-off allows, so no run was added.

3. scan_en in the shift mode
============================

Both SDC files held ``scan_en`` by case analysis in both sign-off modes, at 0 in ``func`` and at 1 in ``shift``. A port held at a constant starts no timed path, so the enable's tree into every scan enable pin and into the lanes' clock gates had no setup or hold check at sign-off, in flat timing or in the hand-off SDC. The shift mode now leaves ``scan_en`` free, with the shift budget of every input (5 ns at the top, 6 ns at the lane, against the 10 ns tester clock), and the functional paths are then timed at the tester clock as well. The flow's branch is unchanged. It leaves ``scan_en`` free with a setup false path, so that the enable's tree gets its hold repair.

4. SLVT share
=============

scripts/check_floorplan.tcl opened the placed databases, so the share that it gave was that of placement, before the tree's repair and the timing ECO, which swaps cells towards SLVT. ``make signoff`` now names each level's final database for the share, over all levels at the top, and the figure names the databases that it read. On the placed lane of this run the check reads 0.6% from 3_place.odb, and with a copy in which three cells in ten are SLVT it fails at 30.4%.

5. The lane
===========

The lane's chain took 1 h 55 min with eight threads, its detailed route from 14,997 violations after the first pass to none. Its ECO read +3.6 ps of setup and +6.0 ps of hold in the flow's view after 285 swaps, as in run 20. The lane's flow, constraints as the flow reads them and RTL are those of run 20, and every recorded figure but two came out the same.

The lane passed every check in ``make signoff`` (SIGNOFF PASS, 28 passed) and in its release run (SIGNOFF PASS, 29 passed). Setup is +3.6 ps at SS and hold +10.8 ps at FF in the functional mode. In the shift mode the worst setup path now starts at ``scan_en``, +2.128 ns at SS into the SE pin of a stream buffer entry, and hold is that of the functional mode. The sign-off timing counts 23,501 endpoints where it counted 18,962, and one exception where it counted two, since the case analysis on ``scan_en`` in shift is gone. The port skew of the shift mode, which now takes every register behind ``scan_en``, is 25.9 ps at SS against 500 ps, and that of the functional mode stays 14.4 ps. The slew reaches 70.1 ps at SS, the clock slew 25.4 ps, and the drop is 0.32% (an estimate). The bench's twelve runs took 25.7 s together, with the new section in the ``lanes`` run.

The lane's own checks ran beside the top's stages. The four-state reset check passes in every order, the scan shift passes the 4 chains in 1,224 cycles, and the floorplan check passes with 56.9% utilization. The SLVT share of the final lane is 3.0% (1,234 of 41,640 cells), where its placement had 0.6%. The clock-layer check fails with the same 12 of 150 trunk nets as in run 20, 11.4 um in all, the longest the 3.6 um M5 run at the output packer's FIFO slot 2 entry clock root.

6. scan_en at the top's tree
============================

Before the top's route, the tree database of the top was timed in the shift mode at FF with placement parasitics, to see whether the enable's tree holds into the flops of the other two clocks. In the flow's functional view those paths are crossings and have no hold check, since the enable's budget counts from core_clk. The enable reaches every scan enable pin through a chain of about fifteen buffers, 300 ps at FF. Its hold slack is +48.5 ps at the worst core_clk register (``regs/read_data[27]``), +266.6 ps at the fabric_clk registers of the pass-through stage, and +290.8 ps at the reg_clk registers, so the flow needs no change for it. Setup has more than 3.6 ns to spare::

    regs/read_data[27]$_SDFFCE_PP0P_/SE                 391.57  440.05   48.47 (MET)
    passthrough/disp_out_data[135]$_DFF_P_/SE           370.85  637.47  266.61 (MET)
    regs/reg_rdata[25]$_SDFFE_PN0P_/SE                   80.38  371.16  290.77 (MET)
    fit_engine/multiplicand[0][84]$_DFF_P_/SE (setup) 10263.24 6623.91 3639.33 (MET)

7. The top's ECO
================

The first ECO round found 309 slew misses on the estimate and changed 551 cells, with 411 nets to route again. Its detailed route read 2,777 violations after the first pass and 334 after the second, against 2,483 and 278 in the ECO of run 19, and then stopped with ``[ERROR DRT-1231] Pin fit_engine/total_sum\[0\]\[111\]$_DFF_P_/SI does not have access point``. The ECO wrapper ended the stage as it must and named the cell. The two cells listed for the layout of run 20 had been taken off the list for this layout, and neither stopped the route here. The new cell is listed in flow/rfd_top/eco_pin_access.txt, and the final stage started again from the route's database. In the second attempt the listed flop moved one site (0.054 um) before the route, which had no pin-access stop and went from 2,801 violations after its first pass through 339, 252 and 26 to none by 14:32.

8. Sign-off of the top
======================

The top's final stage ended at 15:09. Its ECO's second slew round found 15 misses on the extraction, and its swaps took setup from -30.2 ps to +1.5 ps with hold at +2.9 ps in the flow's view, after 65 swaps. Two pins stayed over the flow's slew margin, 92.3 ps at ``place37310/A`` and 84.4 ps at the output of its driver ``wire58143``, a BUFx2 that drives a 60 um vertical net in the central column, from (178.8, 62.1) to (178.4, 122.6) um.

The top's sign-off failed three checks (SIGNOFF FAIL, 27 passed). Slack misses by 0.66 ps at one endpoint, from ``disp_in_data[16]`` into the pass-through stage, and every other endpoint passes. The scan outputs pass by 9.8 ps at SS, where release 1.0 missed by 60.5 ps, and hold passes by 8.0 ps at FF. In the shift mode the worst setup path now starts at ``scan_en``, +2.228 ns at SS. Electrical fails on the two slew pins above at SS in both modes. Crossings fails on seven crossings in the shift mode, the handshake reset synchronizer and the lockup latches' links into the lanes' scan inputs, which the check now finds there with ``scan_en`` free and which were listed for the functional mode alone. Both entries now name the shift mode too, with the reason for it, and crossings passes alone on the same databases (rfd_top_cross21). The setup and slew misses stand in signoff/pending with their figures. Routing, drc, lvs, clocks (clock slew 40.0 ps at TT, port skew 9.9 ps at SS), ir (1.09% VDD, 1.44% VSS), power (158.7 mW at TT, an estimate), equiv, gatesim, bench, coverage, mutants (30 of 30, 19 of 20 control, survivor 98 as before) and the levels check pass.

The top's own checks ran beside it. The scan shift passes all 16 chains with the lanes' routed netlists in 1,852 cycles, with 1,755 or 1,756 flops a chain and 28,081 in all, four more than in run 19 for the merge's wider counts. The scan-path check passes with 10,041 scan enable pins following ``scan_en``. The floorplan check passes with 52.0% utilization over the placed levels and an SLVT share of 2.1% over all final levels (5,302 of 255,128 cells). Flat timing passes 5 of its 6 runs and misses by 0.7 ps in the functional run at SS on the same pass-through path, with hold +8.0 ps at FF. The clock-layer check fails with 28 of 242 trunk nets beyond pin access, 20.6 um in all, the longest a 4.5 um vertical M5 run at a BUFx24.

``make handoff -j2`` ran on the final databases from 15:09 to 15:26. The Liberty check passes at SS aged and at FF with 4,380 arcs each, insertion included, the worst clock-to-output 3.11 ps early at SS aged and 2.64 ps early at FF, against 5 ps. The hand-off's pending row therefore goes.

9. Report lines
===============

The tool's lines are given below::

    rfd_merge.sv:245: Assertion failed in rfd_tb.dut.merge.tile_balance[1].present: merge tile balance of lane 1 leaves -1 to +4   (bound narrowed to +3, scratch)
    BENCH FAIL at 75341.956 ns: lane 1 alone with luma ahead of chroma, TILES_DONE reads 76, expected 77                      (three-bit count)
    BENCH FAIL at 95541.956 ns: STATUS.enable_pending still set 401 reads after the last tile, STATUS 00000121
    slack setup/shift/SS 2.128 ns (at least 0), scan_en to stream_buffer/fifo[0].prefetch[1].present.stored[22]$_DFFE_PP_/SE   (lane)
    PASS  slvt-share         3.0% (1234 of 41640 cells, limit 25%, 6_final.odb)                                                 (lane)
    SIGNOFF PASS rfd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
    SIGNOFF PASS rfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals                                  (release run)
    [ERROR DRT-1231] Pin fit_engine/total_sum\[0\]\[111\]$_DFF_P_/SI does not have access point
    eco: fit_engine/total_sum\[0\]\[111\]$_DFF_P_ moved 0.054 um along its row
    eco: round 1 swapped 65 cells, setup 1.5 ps, hold 2.9 ps
    fail setup/func/SS: -0.000658 ns (at least 0), disp_in_data[16] to passthrough/disp_out_data[16]$_DFF_P_/D; 1 of 20668 endpoints miss
    fail slew/func/SS: 2 pins over; worst place37310/A 0.09229 ns (at most 0.075), wire58143/Y 0.08441 ns (at most 0.075)
    fail unlisted/shift: 7 crossings with no [[crossing]] entry: reg_clk_reset_sync.data_out[1] (reg_clk) to handshake_reset_sync.stage_first[1] (core_clk), ...
    SIGNOFF FAIL rfd_top (not signed off): 27 passed; failed: crossings, slack, electrical; not applicable: frozen, antenna, rebuilt, record
    PASS  slvt-share         2.1% (5302 of 255128 cells, limit 25%, 6_final.odb, lanes 6_final.odb)
    PASS  liberty/slow     4380 arcs within the tolerance; worst setup +0.00 ps, hold -0.00 ps, clock-to-output -3.11 ps, insertion -0.00 ps

10. Results
===========

The figures before and after are given in the following table.

================================  ==========================  ==========================
Item                              Before                      After
================================  ==========================  ==========================
Tile completion with luma four    one tile uncounted, busy    every tile counted
tiles ahead                       stuck (three-bit count)
scan_en in sign-off               held constant in both       timed in shift, +2.128 ns
                                  modes                       lane, +2.228 ns top
Lane timed endpoints              18,962                      23,501
SLVT share measured on            placement, 0.4%             final databases, 2.1%
Top setup at SS                   -60.5 ps at 2 scan outputs  -0.66 ps at 1 pass-through
                                  (release 1.0)               input
Top hold at FF                    +7.7 ps (release 1.0)       +8.0 ps
Top slew at SS                    71.25 ps (release 1.0)      92.3 ps at 2 pins of one net
Top clock trunks below M6         28 of 242, 13.3 um          28 of 242, 20.6 um
Top detailed route                1 h 45 min (run 20)         1 h 23 min, 29.5 GB
Hand-off Liberty at SS aged       6 arcs over (release 1.0)   pass, 3.11 ps worst
================================  ==========================  ==========================

11. Not done or not met
=======================

- The top misses setup by 0.66 ps at one endpoint and slew at two pins of one net. A scripted ECO on the routed top (a stronger driver or a repeater on that net, and a swap on the pass-through path) was not written in this record.
- The crossing entries for the shift mode were listed after the ``make signoff`` run, and crossings passed alone with them. The whole sign-off of the top has not run again with them.
- No release run of the top was made, so the build of run 21 is not released.
- The clock-layer check fails at both levels, with no new fix tried.
- The bench's new section runs with four lanes. With three lanes it passed only in a scratch copy, since the bench fixes ``LANES`` at 4.
- The scan_en hold figures of section 6 come from a tree database with placement parasitics, not from sign-off.
