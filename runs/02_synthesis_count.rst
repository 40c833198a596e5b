==============================================
Run 02: first synthesis cell count
==============================================

1. Runs
=======

Both levels were synthesized by ``make synth LEVEL=rfd_lane`` and ``make synth LEVEL=rfd_top`` on the RTL of commit 32400dc and d66127e, hierarchically, with LVT first. The counts were read by ``make cells`` (flow/common/count.tcl) from each level's ``1_synth.odb``. Taps, fill and decap are left out, and at the top each lane counts as one macro.

2. Findings
===========

The design is about three and a half times the size that the plan estimated. Every unit is over its estimate, and the fit engine and the intake are over by four to eight times. The causes found in the units are these.

- The fit engine keeps one request a cycle with a nine-cycle solve. Two quotient bits a stage cannot be done by two chained compare-subtract steps at SS (about 910 ps of logic), so each stage has three subtractors in parallel. That makes 30 subtractors of 35 bits and 2,348 pipeline flops.
- The intake holds a 128-slot table with each slot's lane, open state and link to the lane's next tile (1,152 flops), an 8-entry FIFO of 141-bit entries (1,128 flops), per-lane hold and output registers (512 flops) and the counts that cross between the clocks.
- ASAP7 has no flop with an enable, so every held register costs a multiplexer a bit unless it is behind a clock gate. The lane units gate their wide registers, which saved about 4,300 cells. The stream buffer's 608 record flops and the merge's beat buffers are not all gated yet.
- The Rice luma decoder evaluates the code length at every bit offset for both Rice states to keep its loop within one cycle (9,005 cells).

3. Report lines
===============

The lane's size check and the flow's totals are given below::

    PASS  size         3 of 3 items passed
    figures: synth_cells=30171   (logic_cells 27420)


    rfd_lane   cells 30171  cell_area_um2 3850.8  flops 4445  macros 2
    rfd_top    cells 51947  cell_area_um2 6986.1  flops 9781  macros 5

4. Results
==========

The counts of each unit against the plan are given in the following table.

==================  ======  =======  =========
Unit                Level   Cells    Plan
==================  ======  =======  =========
rfd_rice_luma       lane      9,005      2,000
rfd_stream_buffer   lane      5,372        700
rfd_chroma_recon    lane      5,134      1,500
rfd_rice_chroma     lane      4,586        900
rfd_lane_out        lane      3,433      1,000
rfd_luma_recon      lane      2,318      1,600
lane, in all        lane     30,171      8,000
rfd_intake          top      23,014      3,000
rfd_fit_engine      top      20,613      4,500
rfd_merge           top       5,215      1,800
rfd_passthrough     top       1,088        700
rfd_regs            top         932        900
top, in all         top      51,947     10,000
==================  ======  =======  =========

Over all levels this is 51,947 + 4 x 30,171 = 172,631 synthesized cells with four lanes, and about 137,000 with three, against 50,000 placed cells in the plan. Three lanes come nearer, so the measured count points to ``LANES`` = 3. The value stays at 4 in this landing, because the floorplan and the bench's lane checks are built for four lanes, and because the cause is the plan's area estimate rather than the lane count. The sign-off size check counts logic cells, buffers and ties aside. The lane passes it with 27,420 logic cells against 1.5 x 19,000 = 28,500 (run so_lane_size). The top's 51,947 cells are over 1.5 x 24,000 = 36,000, and its size check cannot run until the lane's views exist, so it stands in signoff/pending.

5. Not checked
==============

The count with ``LANES`` = 3 is an estimate from the units' own syntheses, not a synthesis of the top. No area reduction was tried beyond the clock gating of the lane units.
