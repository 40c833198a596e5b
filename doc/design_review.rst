==========================================
Hamilton-RFD Design Review
==========================================

.. Review findings against the plan and their cover

1. Findings of the plan review
==============================

The plan was reviewed by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the budgets. Each finding is listed in the following table with its failing case, severity, the fix in the design and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One ready for four lanes whose buffers hold less than a tile. A full lane held the stream and starved the others, so tiles of mixed size took 1,226 to 1,700 cycles.
     - serious
     - ``cmp_space`` shows the room in each lane FIFO, computed on the fabric side from accepted beats and Gray-coded freed counts. The fabric sends only where room is shown.
     - ``test=workload`` (``tile_cycles``), ``test=ignore_space``
   * - R2
     - Luma and chroma of a lane arrived in one order, so the 48-word chroma FIFO stopped luma from running ahead. Tile time reached 1,242 cycles at 1.54:1.
     - serious
     - Each payload beat names its substream, and each FIFO is fed in tile order on its own. Chroma starts a row of blocks once its luma band is written. The worst compression that holds 1,170 cycles is stated, and the luma refill of two words in three cycles holds it at every seed of a 100-seed sweep.
     - ``test=worst`` at seeds 1 and 12 at both levels (``tile_cycles``), run 17
   * - R3
     - A core reset during a register write left the register at random with either value, and ``cmp_ready`` stayed high for three cycles after a core reset.
     - serious
     - Each reset is synchronized into every domain it affects, and the ports are held from the local copies. The core-side handshake flops are cleared by ``reg_rst_n`` alone, and an access interrupted by a core reset is carried out once after it.
     - ``test=resets_mid``, ``test=resets_min``
   * - R4
     - Lane enables written with tiles outstanding sent slot 5 to lane 1 or lane 2 depending on the crossing, which mixed two tiles in one FIFO.
     - serious
     - A lane-enable write takes effect only when no tile is outstanding, applied on the fabric side from its own count. A status bit shows it pending.
     - ``test=lanes``
   * - R5
     - Ports registered on both sides of the lane boundary saw a stop two cycles late, so beats arrived after the merge had stopped and a FIFO with one free word received four.
     - serious
     - Credits across the boundary, for stream words, substream records and output beats.
     - ``test=stall``
   * - R6
     - Substream ends were not kept, so a truncated, overlong or corrupt tile shifted every later tile of the lane, and a legal last tile waited for bits that never came.
     - serious
     - The lane keeps each substream's end. Refill past the end gives zero words, the decoder drops the rest after the last code, and the intake enforces each header length.
     - ``test=errors``
   * - R7
     - With three lanes, chains 12 to 15 had no lane segment and were four times shorter than the others.
     - serious
     - Top segment lengths follow from ``LANES``.
     - not built yet; the chain check and the scan shift simulation come with scan insertion
   * - R8
     - A 12-bit beta overflowed on ordinary edge blocks, and a flat block with one outlier gave alpha near 1,023, so predictions and residuals left their ranges.
     - serious
     - Alpha is 12 bits with 8 fraction bits and saturates. Beta is 15 bits from the saturated alpha and saturates. Every prediction is clipped to 0 to 1023. Seeds are coarser.
     - ``test=content``, ``model/test_model.py``
   * - R9
     - A top IR share of 1.5% with one source point per bump gave about 2.05% in all.
     - serious
     - Each bump is a set of source points over its pad footprint, and the split is 1.6% at the top and 0.4% in the lane.
     - sign-off's ir check at both levels, which read 0.32% on the lane and 1.44% on the top in the make signoff run of run 19
   * - R10
     - The central column's track count was overstated against about 1,030 wires north of the engine.
     - serious
     - The column is 48 um wide, M3 counts, and the lanes' fit ports sit at the corners nearest the engine.
     - the top's global-route congestion report, with no overflow on any layer and 24.9% of the resources used on the top of run 19
   * - R11
     - The fit-loop assertion fired when ``pix_ready`` was held low across a block boundary.
     - minor
     - The assertion counts only cycles in which the lane is held neither by output credits nor by missing stream words.
     - ``test=stall``, and the planted fault ``tests/faults/fit_loop_longer.patch``
   * - R12
     - An 8-bit luma length overflowed for a tile of escape codes (432 beats).
     - minor
     - 9 bits for luma and 8 for chroma.
     - ``test=content`` (all-escape tiles)
   * - R13
     - The tile-time sum assumed one cycle from prediction to reconstruction, and two more stages with contention gave 1,171.
     - minor
     - The loop is counted between reconstructed samples, so the pipeline depth is inside the bound.
     - the fit-loop assertion in every run
   * - R14
     - A fabric reset cleared the pass-through sideband and lost a display beat.
     - minor
     - The pass-through stage has no reset.
     - ``test=resets_mid`` and ``test=resets_min`` check the display bus through every reset

2. Second review of the plan
============================

A second reading of the plan against the requirements found the cases in the following table. Each is settled in the interface specification and checked by a directed case in the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Extra beats that the intake dropped stayed counted against ``cmp_space``, so an overlong substream closed its FIFO for good. Missing beats padded by the intake filled a stalled FIFO ahead of the chroma that would free it.
     - serious
     - No padding is written. An early end closes the substream record, and the lane's zero refill supplies the missing words. Every dropped word is returned to the fabric-side count at once.
     - ``test=errors``
   * - S2
     - After a core reset alone the fabric continued a tile whose header the reset had erased, and the stale header state routed its beats into a lane.
     - serious
     - The open state of each slot is cleared by either reset. Payload for a slot without an open substream is dropped and counted, and leaves ``cmp_space`` unchanged.
     - ``test=resets_mid``
   * - S3
     - ``cmp_space`` had no stated reaction time, so a fabric that registers the flag sent a fifth beat into four places and blocked the in-order intake FIFO.
     - serious
     - The fabric may still send for three edges after the flag falls, and the flag needs room for nine beats beyond those accepted.
     - ``test=workload`` (registered reaction), ``test=errors``
   * - S4
     - A lane-enable change applied on the core side could pass a header crossing the intake FIFO, so the two sides charged the tile to different lanes.
     - serious
     - Lane assignment and the enable change are both on the fabric side, which counts the headers it has accepted.
     - ``test=lanes``
   * - S5
     - A write carried out just before a core reset was acknowledged after the reset had erased it.
     - serious
     - An access whose acknowledge has not reached reg_clk when a core reset arrives is carried out again after the reset, and only then acknowledged.
     - ``test=resets_mid``
   * - S6
     - The top's IR run could leave out the lanes' current, which is most of the chip's.
     - serious
     - Each lane counts at the top with the power of its own run, which is the sign-off command's default for a hardened block.
     - sign-off's ir check at the top, which counts each lane's power and read 1.44% on the top in the make signoff run of run 19
