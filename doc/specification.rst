==========================================
Hamilton-RFD Design Specification
==========================================

.. Architecture, floorplan and clocking of the decompressor

1. Design
=========

The Hamilton-RFD block decompresses reference-frame tiles for the 10-bit HDR video decoder of the cockpit SoC. Compressed tiles arrive from the fabric on a 128-bit stream. Each tile is decoded by one of four lanes, and its samples leave on a 128-bit stream to motion compensation. Chroma is predicted from 2x2-averaged luma by a linear model whose parameters are solved for every 8x8 chroma block by one fit engine that the lanes share. The 544-bit display read-data bus crosses the block through one register stage.

The block is built in the ASAP7 kit. The core clock runs at 1.06 GHz (943 ps), timed at SS, 0.63 V and 100 C with 5% OCV and a 7% aging derate on top of it. The ports, formats and registers are given in the interface specification, and the units' boundaries in the internal interfaces document.

2. Levels
=========

The design has two sign-off levels. The lane, ``rfd_lane``, is a hardened partition built once and placed four times. The top, ``rfd_top``, holds the intake, the header SRAM, the fit engine, the merge, the register port and the pass-through stage. Every port of the lane is registered on both sides of its boundary, so no path crosses it with more than wire delay, and flow control across it uses credits.

The parameter ``LANES`` of ``rfd_top`` takes 3 or 4. It was to be set from the first synthesis to the value whose placed cell count came nearest the requirements' estimate of 50,000 cells. The first synthesis counted 51,947 cells at the top without lanes and 30,171 in each lane, so the design is about 172,600 cells with four lanes and about 137,000 with three. The estimate was corrected to that synthesis and not met. The top's planned size is 52,000 cells without its lanes. ``LANES`` stays 4, because three lanes would still be 2.7 times the estimate and would leave seven SRAMs against the nine that the requirements fix.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The three clocks are mutually asynchronous. The SDC names each clock as its port. The clocks are listed in the following table.

=============  ============  =============  ===============================================================
Clock          Period, func  Period, shift  Logic
=============  ============  =============  ===============================================================
core_clk       0.943 ns      10 ns          lanes, header SRAM, fit engine, merge, register file
fabric_clk     1.000 ns      10 ns          compressed input, write side of the intake FIFO, pass-through
reg_clk        5.000 ns      10 ns          register port front end
=============  ============  =============  ===============================================================

Every crossing between clocks is a synchronizer of three stages behind ``rfd_sync``, a Gray-coded count, or data that a synchronized request holds stable. Each crossing is bounded in the SDC by a maximum delay of one core period.

3.2 Resets
----------

Each clock has its own active-low reset input. Every flop resets synchronously, because no ASAP7 scan flop has an asynchronous reset. Each reset is synchronized into every domain whose logic it clears or whose port it must hold. The core and fabric resets together form the path reset of each of those two domains, so either one clears the whole decompression path. The configuration registers are cleared by the core reset alone, and the register handshake by the register reset alone. The pass-through stage has no reset. The minimum length of every reset is 80 ns, which is 16 reg_clk periods and covers three synchronizer stages in the slowest domain and one register handshake.

3.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, the three resets are held high and the three clocks run at 100 MHz from one tester clock, so they are timed as one synchronous group. The timing leaves ``scan_en`` free in this mode, so that its tree into every scan enable is timed against its budget, and the functional paths are timed at the tester clock as well. While ``scan_en`` is high every scan flop loads its scan input, so hold is not checked at the D inputs of the flops that capture a crossing. The chains' links between clocks pass through lockup latches and are timed. In ``func``, ``scan_en`` is 0, so no scan flop loads its scan input. The half-cycle paths from the top's lockup latches into the lanes' scan inputs then carry a setup false path, since only shift uses them. scripts/check_scan_paths.tcl shows on each routed level that every scan enable follows ``scan_en`` through buffers alone and that the latches and the lanes' scan inputs reach only scan inputs and scan outputs.

4. Data flow
============

4.1 Intake
----------

The fabric side of ``rfd_intake`` registers each beat, assigns each header to a lane, keeps the open state of each slot's two substreams, and drives ``cmp_space``. An 8-entry asynchronous FIFO carries the beats to core_clk with their lane and a drop flag. The core side takes the FIFO's front entry into a register, so that its decision starts from flops, and refills that register in the cycle its entry is taken. It writes each header into the 128x64 header SRAM at its slot, reads it back when a substream starts, makes each substream exactly as long as its header states, and passes start markers, data words and end markers to the lanes at up to one 64-bit word a cycle for each lane.

The fabric side computes ``cmp_space`` from the beats it has accepted for each lane FIFO and from Gray-coded counts of the words and records that the core side has freed. Words dropped by length enforcement are freed at once, so an overlong substream never blocks a FIFO.

4.2 Lane
--------

Each lane holds a 128x64 stream buffer split into a luma FIFO of 80 words and a chroma FIFO of 48 words, with eight substream records each. The luma FIFO refills a prefetch of two entries and the chroma FIFO one of a single entry. A read is issued while the words held and the read in flight leave an entry free, so luma refills at up to two words in three cycles and chroma at one word in three cycles. The count is taken from registers alone, so that no decoder's ready signal reaches the SRAM address. The luma decoder reads two Rice codes a cycle with separate states for even and odd columns. The luma reconstruction predicts from the row above, writes 2x2-averaged luma into the 256x64 luma buffer, which holds three tiles of 80 words, and sends the samples to the output packer. The chroma decoder reads one code a cycle, Cb and Cr alternating. The chroma reconstruction predicts each sample from averaged luma with the block's alpha and beta, accumulates the six sums of the block, and asks the fit engine for the next block's parameters.

Past the end of a substream the stream buffer supplies zero words, so the last codes of a tile decode without waiting for the next tile. After a tile's last code the decoder drops the rest of its substream, so a corrupt tile stays inside its own tile.

4.3 Fit engine and merge
------------------------

The fit engine takes one request a cycle from the lanes in round-robin order and solves alpha and beta for Cb and Cr in a fixed pipeline. The merge holds two beats for each lane, returns a credit for each beat that it sends, and puts one beat a cycle on the pixel output in round-robin order. A beat goes into a two-entry output buffer whenever that buffer holds at most one, so ``pix_ready`` reaches only the buffer's read side.

4.4 Units
---------

The units and their planned sizes are given in the following table. Cell counts are synthesized cells and are estimates until the first synthesis replaces them.

==================  =====  ===========================================================  ========
Unit                Level  Function                                                     Cells
==================  =====  ===========================================================  ========
rfd_intake          top    input register, asynchronous FIFO, header SRAM, lane         3,000
                           assignment, length enforcement, ``cmp_space``
rfd_fit_engine      top    least-squares solve for Cb and Cr, one request a cycle        4,500
rfd_merge           top    two-beat credit buffer for each lane, round-robin merge      1,800
rfd_regs            top    reg_clk front end, handshake into core_clk, register file       900
rfd_passthrough     top    544-bit register stage on fabric_clk                           700
rfd_stream_buffer   lane   two circular FIFOs in one SRAM, substream records                700
rfd_rice_luma       lane   two luma residuals a cycle                                    2,000
rfd_rice_chroma     lane   one chroma residual a cycle                                     900
rfd_luma_recon      lane   prediction from the row above, 2x2 average, luma buffer       1,600
rfd_chroma_recon    lane   linear prediction, block sums, fit request                    1,500
rfd_lane_out        lane   packing into 128-bit beats, four-beat FIFO                    1,000
==================  =====  ===========================================================  ========

5. Cycle budgets
================

5.1 Fit loop
------------

A lane's tile time is set by chroma, which reconstructs one sample a cycle and waits for the fit loop before every block but the first. The loop is counted from the cycle in which the last chroma sample of a block is reconstructed to the cycle in which the first sample of the next block is reconstructed. Its planned steps are given in the following table.

=================================================  ======
Step                                               Cycles
=================================================  ======
last product into the block's sums                 2
lane request register to engine input register     2
solve                                              9
engine result register to lane parameter register  2
parameter register to first reconstructed sample   1
total without contention                           16
=================================================  ======

The bound is 20 cycles. With four requests in one cycle the last waits three cycles, which gives 19. An assertion in ``rfd_chroma_recon`` holds the loop to 20 cycles, counting only cycles in which the lane is held neither by its output credits nor by missing stream words. A tile then takes 1,024 chroma cycles and seven loops, 1,136 cycles, against the target of 1,170. The luma side takes 1,024 cycles a tile and runs up to three tiles ahead.

5.2 Bandwidth
-------------

Four lanes at 1,136 cycles a tile put out 0.85 beats a cycle against the one beat a cycle of the pixel output. The stream buffer's single port carries each word twice, once written and once read, against 64 bits a cycle. The luma refill at two words in three cycles gives the luma decoder up to 42.7 bits a cycle, against 17.4 bits a pair for the largest luma substream of the worst compression (139 beats). The fabric carries 128 bits a cycle against the four lanes' demand.

The worst compression at which a lane holds 1,170 cycles a tile is 1.17:1, which is at most 205 payload beats for each tile. The bench's ``worst`` run sends 16 noise tiles of 190 to 205 beats (1.17 to 1.26:1). Its seed sets the phases of fabric_clk and reg_clk and the fabric's choice among the FIFOs that may take a beat, and so moves the arrival of written words against the refills. The run is made at seeds 1 and 12. Over seeds 1 to 100 it measures 1,130 to 1,139 cycles a tile, at least 31 cycles inside the limit and within 9 cycles of the sustained workload's 1,130 (run 17). Sets of 200 to 215 and of 205 to 220 beats (1.12:1 and 1.09:1 at their largest tiles) measured at most 1,146 and 1,142 cycles over seeds 1 to 100, while a set of 210 to 225 beats exceeded 1,170 at 4 of the 100 seeds, with 1,197 at the worst. Tiles of 248 to 263 beats (0.91 to 0.97:1) took 1,322 to 1,440 cycles a tile over seeds 1 to 20 (run 17).

5.3 Output stalls
-----------------

While both streams run, a lane makes a luma beat every 6.4 cycles and a chroma beat every 12.8 cycles, about six beats in 24 cycles. While ``pix_ready`` is low these beats go into the lane's four-beat FIFO, the merge's two beats for the lane and the merge's two-entry output buffer, eight beats in all, so a lane alone on the output keeps reconstructing through a stall of 24 cycles. A lane enabled alone holds 1,170 cycles a tile while ``pix_ready`` is low for 24 cycles in every 96. The bench's ``stall`` run checks this on lane 2 with six workload tiles and measures 1,129 cycles a tile in sign-off's bench check. Each of lanes 0 to 3, run alone in this way, measured 1,129 to 1,132 over seeds 1 to 20. On lane 2 at seed 1, stalls of 40 cycles in every 160 gave 1,157 cycles a tile, and stalls of 48 cycles in every 192 gave 1,181, above the limit (run 17).

6. Floorplan
============

6.1 Outline
-----------

The block is a rectangle 1.4 times as wide as it is high, with a starting utilization of 52% counted over all levels. The outline is fixed at RTL freeze, which is declared on the RTL of commit 0ea4647. Later RTL changes need a reason from a report, a review or a failing test. From the plan's 50,000 placed cells (about 8,600 um2 with scan flops) and 4,600 um2 of SRAM, 52% gives a core of about 188 by 134 um. The quadrant and channel sizes are set from the measured areas of the first synthesis. The lane is 113.4 by 89.64 um. The top's column is 73.224 um wide and its band 35.64 um high, which gives a die of 300.024 by 214.92 um (1.396:1, 64,481 um2), of which all levels fill 51.4% at placement. The lanes fix the die's width, so the band alone sets the height. A narrower column of 52.92 um and band of 20.52 um left the top's own rows 83% full after the clock tree, where legalization failed. A band of 24.84 um gave 1.47:1.

6.2 Top
-------

The four lanes sit in the quadrants as R0 (north-west), MY (north-east), MX (south-west) and R180 (south-east), so that their pins always face the middle. A central column holds the intake and the header SRAM at its south end, the fit engine at mid-height and the pass-through stage in its north half. A band at mid-height carries the lane outputs east to the merge at the east edge, with the register port at its west end. The pin sides are given in the following table.

===========  ==============================================================
Edge         Ports
===========  ==============================================================
south        ``cmp_*``, ``disp_in_*``
north        ``disp_out_*``
east         ``pix_*``
west         ``reg_*``, clocks, resets, ``scan_*``
===========  ==============================================================

The column carries the 544 pass-through wires, the payload and credit wires of the north lanes and their fit wires. In the plan's 48 um column, M3, M5 and M7 give about 3,100 vertical tracks, of which about 1,800 remain after straps and the router's derating, against about 1,100 wires. The lanes' fit ports sit at the corners nearest the engine.

6.3 Lane
--------

The lane's pins are on its east and south edges, with the fit ports at the south-east corner. The fakeram pins are on one edge on M4, so each SRAM lies flush with a lane edge with its pin edge facing its logic, and is never turned by 90 degrees.

7. Clock tree, power and layers
===============================

Signals route on M1 to M7. Every clock net from a root to the last stage before the flops routes on M6 and M7, apart from pin access. The core_clk root is at the middle of the west edge, and its trunk runs to the centre and from there to the four lane clock pins and to the top's own sinks. The top's tree is balanced against each lane's insertion delay from the lane's timing view. The clock slew limit is 45 ps and the data slew limit 75 ps at every corner.

The lane's grid has M1 and M2 rails, M5 straps at 2.7 um, M6 straps at 5.4 um and M7 straps at 5.4 um, with its supply pins on M7. Over each SRAM, M5 straps at 1.08 um reach the macro's M4 supply bars. The row on the south edge of each level is left empty, since pdngen gives the rail on the die's edge no vias. The top's grid has the same lower layers in the channels and an M8 and M9 mesh of 1.6 um straps at an 8 um pitch, fed from bumps at a 40 um pitch, each bump given to the IR analysis as source points over its pad footprint on M9. The static drop of 2% is split into 1.6% at the top and 0.4% in the lane. The SRAMs count 3 mW (256x64) and 2 mW (128x64) at full rate, and each lane counts at the top with the power of its own run.

LVT is the main flavour. SLVT is allowed on at most 25% of cells.

8. Scan
=======

Each lane has four chains. The top splits its own flops into 16 segments, and chain i runs from ``scan_in[i]`` through top segment i and, where lane i/4 exists, that lane's chain i mod 4, to ``scan_out[i]``. The top segment lengths are derived from ``LANES`` so that all 16 chains have equal length within one flop. A lockup latch sits at every change of clock tree along a chain, including each entry into a lane. Clock gates are ASAP7 ICG cells behind ``rfd_clock_gate``, with SE tied to ``scan_en``. They stand in the lane only. The top loads its beat buffers through enables, since the tree builder gave gated branches 230 ps less latency than the free flops that it had balanced against the lanes. The pass-through flops are on the chains, and no chain ends on a synchronizer's first stage.

Every flop is replaced by the SDFH scan flop of its drive before placement, and the chains are stitched by location after the first global placement. SDFH has only an inverted output, so a chain inverts once at each flop. Within a segment the flops of one clock are kept together in the order fabric_clk, reg_clk, core_clk, so a top segment changes clock tree at most twice before it enters its lane. The stitched lengths of the routed levels of run 14 are given in the following table.

=========  ==========  ============  ==============  ==============
Level      Flops       Chains        Chain length    Lockup latches
=========  ==========  ============  ==============  ==============
rfd_lane   4,443       4             1,110 to 1,111  0
rfd_top    10,033 own  16            1,737 to 1,738  18
=========  ==========  ============  ==============  ==============
