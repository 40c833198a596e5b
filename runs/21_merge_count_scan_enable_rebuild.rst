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
