==============================================
Run 09: long paths at both levels and the top's tree
==============================================

1. Runs
=======

Both levels were rebuilt from synthesis with the flow of commit c684017 and the RTL changes below, four threads for the top and eight for the lane. The top was placed against the lane views of run 07 (build/flow_old/rfd_lane), since the rebuilt lane was not yet routed. Timing figures are the flow's own at SS with the aging derate, OCV, uncertainty and placement parasitics (``make timing``), and are estimates.

2. Cause and fix
================

At the top, the merge's output register took ``pix_ready`` into the enable of about 150 flops, and the placer spread the merge along the band (-254 ps). The merge now sends a beat into a two-entry output buffer whenever the buffer holds at most one beat, which is known from registers, so ``pix_ready`` reaches only the buffer's read side. The intake's core side decided on the FIFO's front entry through the FIFO's eight-way read multiplexer (-102 ps from ``read_select``). It now decides on a registered copy of the front entry, refilled in the cycle the entry is taken. The top's worst placed path is then -29 ps in the fit engine.

The first top build with the new RTL failed to legalize after the clock tree (DPL-0036 on three intake flops). Its own rows were 74% full at placement and 83% after the tree, in windows of up to 96% at the south end of the column. The column was widened from 52.92 to 73.224 um and the band from 20.52 to 24.84 um, which gives 52.3% in the top's own rows at placement.

In the lane, a refill of the stream buffer could be issued in the cycle its prefetch entry was taken. The decoder's ``word_ready`` then reached the SRAM address through the luma reconstruction, the luma decoder and the refill arbitration, 830 ps of logic through four units. The placement of the first rebuilt lane missed by 171 ps there, and a placement region that kept the stream buffer beside its SRAM still left -160 ps after repair. A refill is now issued only into an empty entry. The refill then runs at a word in three cycles, and the bench's worst-compression run went from 1,131 to 1,163 cycles a tile, against 1,170. The region was removed.

The tree builder balanced the top's free flops against the lanes' insertion delay from their views with chains of up to 30 BUFx24 delay cells, while the eleven gated branches of the merge and the intake came out 230 ps earlier. Before repair, 4,067 hold paths missed, by up to 218 ps, most of them scan links between gated and free flops. With ``-balance_levels`` 4,661 missed, and without the insertion delay (``-no_insertion_delay``) 5,227, by up to 460 ps. The top's beat buffers now load through enables, so the top's core_clk tree has no gate.

3. Report lines
===============

The tool's lines are given below::

    worst slack max -254.2   pix_ready -> merge/pix_data[114]                        (top, before)
    worst slack max -101.6   intake/beat_fifo/read_select[2] -> intake/core/beats_left[0][16]
    worst slack max -28.7    fit_engine/taken_sx[12] -> fit_engine/cross_carry[0][50]  (top, after)
    cells 9642 um2, rows 18436 um2, util 52.3%                                        (top's own rows)
    [ERROR DPL-0036] Detailed placement failed.                                       (first outline)
    -171.4   rice_chroma/position[5] -> stream_buffer/memory/memory/addr_in[6]        (lane, before)
    -58.3    rice_chroma/queue_count[1] -> credit_chroma_words[5]                      (lane, after)
    hold violations 4067, worst -208.4 merge/.../buffer_entry[1].stored[30] -> fit_engine/multiplicand[0][269]/SI
    figures: bench_tile_cycles=1131 bench_worst_tile_cycles=1163

4. Results
==========

The placed figures are given in the following table.

=================================  ===========  ==========  ===========
Build                              WNS, ps      TNS, ps     Rows filled
=================================  ===========  ==========  ===========
top, run 06                        -254.2       -32,730     73.2%
top, merge and intake fixed        -29.1        n/a         74.4%
top, wider column and band         -28.7        -69.5       52.3%
lane, run 06                       -40.0        -2,580      52.8%
lane, new grid, first build        -171.4       -8,249      52.7%
lane, refill into an empty entry   -58.3        -637        52.7%
=================================  ===========  ==========  ===========

5. Not checked
==============

The top was placed against the views of the old lane, whose pins differ from the rebuilt lane's. The tree comparison of section 2 was made with the fast corner alone loaded and without repair.
