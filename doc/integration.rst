==========================================
Hamilton-RFD Integration Notes
==========================================

.. What chip integration must know to place, connect, time and test the block

1. Block
========

``rfd_top`` is the reference-frame decompressor of the video decoder core. It is delivered as one hardened block with four copies of the hardened lane ``rfd_lane`` inside it, built in ASAP7 for 1.06 GHz at SS, 0.63 V and 100 C with 5% OCV and a 7% aging derate. The lane is not a separate deliverable, but its netlist and parasitics are handed off so that the block can be timed flat.

The figures below come from the lane and the top of run 23 unless they name another run. Both levels were built in ``make signoff`` on commit 7f4488f, and both pass every check of their sign-off in that run, so the block is signed off at both levels. The hand-off files of section 2 are made from the same final databases on commit 7f4488f. Figures marked "development" were measured for these notes on the development databases, the routed top of build/flow_th (commit 130d890) with the lane of build/flow_l12, in the hand-off run build/hB/handoff, and were not measured again on runs 21 to 23.

2. Hand-off files
=================

``make handoff -j2`` writes the files given in the following table into build/handoff. The level databases are taken from ``HANDOFF_TOP`` and ``HANDOFF_LANE``, which default to the final results of build/flow and can point at a trial build. Every view is written in an openroad or sta session of its own. A session at the top takes up to 3.9 GB, so at most two run together. The hand-off of run 23 took 18 minutes, of which each timing view took 8 minutes and each check against flat timing 6 minutes.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - File
     - Contents
     - Made by
   * - rfd_top.gds
     - layout of the top with the four lanes
     - the top's final GDS, which merges the lane's. A check before the copy finds the lane's structure in it with the lane's own shapes and instances, placed four times
   * - rfd_top.lef
     - abstract of the top
     - ``write_abstract_lef -bloat_occupied_layers`` in an OpenROAD session on the top's final database, with every obstruction cut back to the outline
   * - rfd_top_ss_aged.lib
     - timing view at SS with the aging derate
     - ``write_timing_model`` in an sta session on the flat netlists of the top and the four lanes with their parasitics, with the slow corner alone, then every arc timed again with the grade's derates (section 5)
   * - rfd_top_ff.lib
     - timing view at FF without aging, for hold
     - as above, with the fast corner alone
   * - rfd_top.v, rfd_lane.v
     - netlists of the top and of the lane
     - the final netlists of the two levels. The top instantiates ``rfd_lane`` four times
   * - rfd_top_ss.spef, _tt, _ff
     - parasitics of the top
     - ``extract_parasitics`` with the platform's rules on the top's final database
   * - rfd_lane_ss.spef, _tt, _ff
     - parasitics of the lane, for each of the four copies
     - as above, on the lane's final database
   * - rfd_top_func.sdc, rfd_top_shift.sdc
     - constraints of each mode
     - ``write_sdc`` after the project's SDC is read in that mode on the routed top, with the grade's derates and transition limits left to grade.tcl
   * - grade.tcl
     - aging, OCV and transition limits
     - copied from the project. Source it after the SDC with ``SIGNOFF_ROLE`` set to ``slow``, ``typical`` or ``fast``
   * - clock_layers_rfd_top.txt, clock_layers_rfd_lane.txt
     - layers of every clock net, and the trunk nets that leave M6 and M7
     - scripts/check_clock_layers.tcl on each level's final database. The report is handed off with its verdict
   * - liberty_check_ss_aged.txt, liberty_check_ff.txt
     - each timing view against flat timing
     - scripts/check_liberty.tcl (section 5.3). A failing check stops the hand-off
   * - sources.txt
     - commit and level databases
     - the folders, sizes and dates of the final files that the views were made from

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold one extraction. It equals the flow's own final extraction apart from the date, and sign-off's apart from the header and the form of a few escaped names. The written SDC files are the project's SDC resolved on the routed netlist. Their port budgets name the reference registers that the project's SDC finds (section 3.3), and their exceptions lose the comments that give each one's reason, so constraints/rfd_top.sdc stays the source.

3. Outline and pins
===================

3.1 Outline
-----------

The block is 300.024 by 214.920 um (1.396:1). Signals use M1 to M7. M8 and M9 carry the supply mesh (section 10). Each lane lies in a quadrant, and a central column 73.224 um wide and a band 35.64 um high hold the top's own logic.

3.2 Pins by edge and layer
--------------------------

The signal pins are counted by edge and layer on the final top in the following table. The supply pins are not counted.

=======  ======  ======  ======  ======  =======
Edge     M4      M5      M6      M7      Pins
=======  ======  ======  ======  ======  =======
south            396             296     692
north            306             238     544
east     125             16              141
west     103             15              118
total    228     702     31      534     1,495
=======  ======  ======  ======  ======  =======

The south and north pins lie within x = 113.9 to 186.1 um, over the central column, so the display bus passes straight through it. The east pins lie within y = 98.8 to 106.7 um and the west pins within y = 89.7 to 125.2 um, at the band.

3.3 Interfaces
--------------

The interfaces are given in the following table with their pins, their clock and their budget outside the block. Each budget counts from the mean clock arrival at the block's registers of that clock, so the chip's tree must deliver the block's clock ahead of its own registers by that arrival (section 4). Reset inputs carry a bound of 943 ps from the port instead of a budget, and no hold check. In the shift mode every budget is 5 ns against the 10 ns tester clock. ``scan_en`` is held low in the functional mode, so it is timed in the shift mode alone, into every scan enable pin of both levels and the lanes' clock gates.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 14 16 16

   * - Ports
     - Edge
     - Pins (M4/M5/M6/M7)
     - Clock
     - Input budget
     - Output budget
   * - ``cmp_valid``, ``cmp_data``, ``cmp_tile``, ``cmp_header``, ``cmp_chroma``, ``cmp_last``, ``cmp_ready``, ``cmp_space``
     - south
     - 148 (0/75/0/73)
     - fabric_clk
     - 425 ps
     - 425 ps
   * - ``disp_in_data``, ``disp_in_side``
     - south
     - 544 (0/321/0/223)
     - fabric_clk
     - 550 ps
     -
   * - ``disp_out_data``, ``disp_out_side``
     - north
     - 544 (0/306/0/238)
     - fabric_clk
     -
     - 500 ps
   * - ``pix_*``
     - east
     - 141 (125/0/16/0)
     - core_clk
     - 330 ps
     - 330 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - west
     - 79 (68/0/11/0)
     - reg_clk
     - 2.0 ns
     - 2.0 ns
   * - ``scan_en``
     - west
     - 1 (1/0/0/0)
     - core_clk
     - 5 ns, shift mode only
     -
   * - ``scan_out``
     - west
     - 16 (16/0/0/0)
     - core_clk
     -
     - 471.5 ps
   * - ``scan_in``
     - west
     - 16 (14/0/2/0)
     - of the chain's first flop
     - half its period
     -
   * - clocks and resets
     - west
     - 6 (4/0/2/0)
     -
     -
     -

On the final top, ``scan_in[6]`` to ``scan_in[15]`` begin their chains on a core_clk flop and get 471.5 ps, and ``scan_in[0]`` to ``scan_in[5]`` begin on a fabric_clk flop and get 500 ps. The SDC finds each one's clock on the netlist. In the SDC every output is loaded with 5 fF and every input, the clocks included, is driven by a BUFx2. The timing views leave that driver off the clock ports (section 5.1).

4. Clocks
=========

The three clocks are mutually asynchronous. Their ports are on the west edge at y = 107.9 um (core_clk), 122.7 um (fabric_clk) and 96.4 um (reg_clk), on M4. Each drives its own tree, whose trunks run on M6 and M7. The clocks are given in the following table with their latencies. The mean arrival is the latency to the block's own registers that the port budgets count from. The range is the least and greatest latency in the handed-off timing views, which are written flat and so count to the lanes' registers.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 20 20 22

   * - Clock
     - func
     - shift
     - Mean arrival, SS / TT / FF
     - View range, SS aged
     - View range, FF
   * - core_clk
     - 0.943 ns
     - 10 ns
     - 587.7 / 429.8 / 351.8 ps
     - 488.1 to 658.3 ps
     - 304.2 to 392.5 ps
   * - fabric_clk
     - 1.000 ns
     - 10 ns
     - 546.8 / 398.3 / 324.9 ps
     - 455.4 to 595.7 ps
     - 282.3 to 349.3 ps
   * - reg_clk
     - 5.000 ns
     - 10 ns
     - 97.2 / 71.4 / 58.5 ps
     - 72.9 to 93.2 ps
     - 46.6 to 57.3 ps

The mean arrivals are sign-off's, and the ranges are the rising-edge figures of the hand-off views. The lanes' own insertion delay, 237.8 to 296.8 ps at SS unaged in the lane's view, lies behind their clock pins.

At sign-off the registers on port paths lie within 7.4 ps of the mean for core_clk, 9.5 ps for fabric_clk and 1.7 ps for reg_clk at SS, against limits of 47.2, 50 and 250 ps. The skew among all of the top's own registers is 98.6 ps.

The grade limits clock transition to 45 ps. Every clock pin of both levels is within it at SS, TT and FF in both modes, the pins of the clock buffers and gates and the clock pins of the SRAMs and the lanes included (scripts/check_clock_slew.tcl). The worst at the top is 41.8 ps at SS, at the input of the fabric_clk leaf buffer ``clkbuf_leaf_288_fabric_clk``, and the worst in the lane is 42.6 ps at SS, at the output packer's gated clock of FIFO slot 3. The figures at the SRAMs' clock pins rest on their typical pin capacitance and are estimates.

The timing views take an ideal transition at the clock ports, where the chip's tree will give a real one. A transition there delays the block's first clock stage, and every arc with it. At the top, the lanes' clock pins see 25.3 to 31.2 ps at SS on the sign-off extraction. A lane's scan output comes 6.9 ps later with 30 ps at its clock pin than with none (development).

5. Timing views
===============

5.1 Corners
-----------

rfd_top_ss_aged.lib holds SS, 0.63 V, 100 C with the 7% aging derate on top of 5% OCV, for setup and for the aged hold check. rfd_top_ff.lib holds FF without aging, with 5% OCV, for hold. Each is written in the functional mode, with ``scan_en`` held low, from the project's SDC without a driving cell on the clock ports, in a session that loads one corner alone. The fakeram macros, which have a typical view only, take a 10% margin at both corners, aged at SS.

5.2 Derates
-----------

``write_timing_model`` sets the SDC's derates aside while it times the arcs, so neither the aging nor the OCV of the grade reaches a view that it writes alone. The view writer therefore times every arc again, once with the grade's derates and once without. Without them every arc equals the written one to 0.000 ps at both corners, which shows that the figures are those that the writer takes. The view then holds the derated setup and hold of each input, the derated latency of each clock, and clock-to-output tables moved by the derates' share. The views carry the grade, so the chip must not derate the ``rfd_top`` cell again.

A clock-to-output table is indexed by the total load on the block's output driver. That is the pin's capacitance in the view, which is the block's own wire to the pin, plus the load outside the block.

5.3 Against flat timing
-----------------------

The views are written in sta from the flat netlists of the top and the four lanes, with each lane's parasitics under its instance. A view written over the lanes' own views would take their clock pins' transition as ideal, and the top's tree gives the transition of section 4 there. That view read the lanes' scan outputs up to 11.5 ps early on the databases of run 19.

scripts/check_liberty.tcl times the same port arcs flat, on the handed-off netlists and parasitics, the project's SDC without a driving cell on the clock ports, the same corner and the grade's derates. Each input's setup and hold and each output's clock-to-output at the SDC's 5 fF are compared with the view. Setup and hold must agree within 1 ps. Clock-to-output must agree within 5 ps, since the view's tables are exact only at the port's own load and linear between their points. Each clock's least and greatest insertion delay, which the flat view counts to the lanes' registers, must agree within 1 ps. The results are given in the following table, as the view's figure less flat timing's.

=================  ======  ==================  ==================  =============================
Arc                Arcs    SS aged, worst      FF, worst           Where
=================  ======  ==================  ==================  =============================
setup              1,448   0.00 ps             0.00 ps             every input
hold               1,436   0.00 ps             0.00 ps             every input
clock-to-output    1,484   -3.04 ps            -2.73 ps            ``scan_out[7]``, ``disp_out_data[284]``
insertion          12      0.00 ps             0.00 ps             every clock
=================  ======  ==================  ==================  =============================

The check fails on views written from the same database by the same script with one setting changed (scripts/test_own_checks.sh), as the following table gives for the databases of run 19, before insertion was compared. The driving cell of the SDC, a BUFx2 at each clock port, moves every arc by 12 to 16 ps at SS. The sign-off command does not judge a block's Liberty against its layout, and this check stands beside it.

=======================================  ============  ============  =================  ==================
View checked at SS                       Setup         Hold          Clock-to-output    Arcs beyond
=======================================  ============  ============  =================  ==================
written at the typical corner            -92.52 ps     -125.07 ps    -336.87 ps         4,319 of 4,368
written with a driving cell on clocks    -11.80 ps     +16.43 ps     +15.76 ps          4,368 of 4,368
=======================================  ============  ============  =================  ==================

5.4 Figures at the ports
------------------------

The ranges of the views' arcs are given for each interface in the following table. A negative setup or hold time means that the data may arrive after the clock edge at the port or change before it.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 19 19

   * - Ports
     - Setup, SS aged
     - Hold, SS aged / FF
     - Clock-to-output, SS aged
     - Clock-to-output, FF
   * - ``cmp_*`` inputs
     - -235.8 to -59.6 ps
     - 407.6 / 249.9 ps
     -
     -
   * - ``cmp_ready``, ``cmp_space``
     -
     -
     - 762.9 to 831.3 ps
     - 426.0 to 459.9 ps
   * - ``disp_in_*``
     - -252.3 to -173.0 ps
     - 414.6 / 255.0 ps
     -
     -
   * - ``disp_out_*``
     -
     -
     - 792.9 to 995.5 ps
     - 444.9 to 553.7 ps
   * - ``pix_ready``
     - -112.9 to -103.1 ps
     - 435.0 / 270.0 ps
     -
     -
   * - ``pix_*`` outputs
     -
     -
     - 850.9 to 1,126.9 ps
     - 480.9 to 630.9 ps
   * - ``reg_*`` inputs
     - 55.0 to 241.7 ps
     - 8.1 / 13.4 ps
     -
     -
   * - ``reg_ack``, ``reg_rdata``
     -
     -
     - 253.0 to 326.8 ps
     - 136.3 to 173.7 ps
   * - ``scan_out``
     -
     -
     - 954.9 to 1,062.4 ps
     - 534.5 to 611.0 ps

Hold is the greatest over the interface's inputs, and clock-to-output is read at 5 fF. The ``pix_*`` and ``scan_out`` figures exceed the core period because they count from the clock port, and the block's registers take core_clk about 588 ps after it at SS. Only four bits of ``reg_wdata`` reach a register, so the view has arcs for those alone.

6. Resets
=========

Each clock has an active-low reset, synchronized by three flops into every domain that it clears or whose port it holds. Every flop resets synchronously. The resets may be asserted and released in any order and at any time relative to each other and to traffic. The resets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Reset
     - Least length
     - Clears
     - Ports held while active
   * - ``core_rst_n``
     - 80 ns
     - decompression path on both clocks, configuration registers, error counters
     - ``cmp_ready``, ``reg_ack`` and ``pix_valid`` low
   * - ``fabric_rst_n``
     - 80 ns
     - decompression path on both clocks
     - ``cmp_ready`` and ``pix_valid`` low
   * - ``reg_rst_n``
     - 80 ns
     - register handshake on both clocks
     - ``reg_ack`` low

80 ns is 16 periods of reg_clk, which covers three synchronizer stages in the slowest domain, the clearing of every pipeline and one register handshake. Each port is held from at most the sixth rising edge of its own clock after its reset falls. A core or fabric reset loses every tile in flight, so the fabric must send a new header for each tile after either reset. No reset disturbs the display bus.

7. Fabric, motion compensation and register port
================================================

A fabric that sends payload only where ``cmp_space`` allows never stalls on a full lane FIFO. A payload beat for FIFO i may be sent in a cycle only if ``cmp_space[i]`` was high at one of the three rising edges before it, so the fabric may register the flag and its valid. A fabric that ignores ``cmp_space`` must send each lane's tiles in header order with each tile's luma before its chroma. The order between lanes and between luma and chroma on the pixel output is free, so motion compensation must sort beats by ``pix_tile`` and ``pix_chroma``. The register port is a four-phase handshake on reg_clk, with ``reg_addr`` and ``reg_wdata`` held until ``reg_ack`` is high.

8. Pass-through register stage
==============================

The display engine's 512-bit read data and 32 bits of sideband enter at the south edge and leave at the north edge through exactly one register stage on fabric_clk. ``disp_out_data`` and ``disp_out_side`` after edge t equal ``disp_in_data`` and ``disp_in_side`` sampled at edge t. The 544 flops stand in the north half of the central column, have no reset and lie on the scan chains. Their inputs have 550 ps and their outputs 500 ps outside the block, against the mean fabric_clk arrival, and the port registers of fabric_clk lie close to that mean (section 4).

9. Scan
=======

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` through the top's segment i and, where lane i/4 exists, through that lane's chain i mod 4 to ``scan_out[i]``. Each chain holds 1,755 or 1,756 flops, 28,081 in all, of which the lane contributes 1,127 or 1,128. Every flop is an SDFH, whose only output is inverted, so a chain inverts once at each flop. A lockup latch stands at every change of clock tree along a chain, including each entry into a lane, 18 latches in all. The pass-through flops are on the chains, and no chain ends on a synchronizer's first stage.

The shift procedure is as follows.

1. Hold ``core_rst_n``, ``fabric_rst_n`` and ``reg_rst_n`` high.
2. Drive ``scan_en`` high.
3. Run core_clk, fabric_clk and reg_clk from one tester clock at 100 MHz, and shift 1,756 cycles to load or unload every chain.
4. Drive ``scan_en`` low for capture.

In the functional mode ``scan_en`` must be low, and ``scan_out`` is then undefined. The shift mode is timed at 10 ns with the three clocks as one group, and its hold passes at +8.9 ps at FF. The project's shift simulation passes every chain of the routed top with the lanes' routed netlists in 1,852 cycles.

10. Power and supply
====================

The block draws 156.9 mW at TT on the sustained workload, of which 112.9 mW is in the macros. Each lane counts with the 26.99 mW of its own run. Both figures rest on the typical-only SRAM views and are estimates.

The 2% static drop of each rail is split into 1.6% at the top and 0.4% in the lane, since the drops of the two levels add. The drops at the sustained workload are given in the following table.

=======  ================  ================  ==============  =======
Rail     Top (1.6%)        Lane (0.4%)       Sum             Limit
=======  ================  ================  ==============  =======
VDD      1.112%            0.298%            1.410%          2%
VSS      1.435%            0.316%            1.751%          2%
=======  ================  ================  ==============  =======

Both come from the sign-off of run 23. The top's analysis assumes a bump array at a 40 um pitch over the block, 7 columns by 5 rows, centred on the die, with VDD and VSS in a chessboard, 18 VDD bumps and 17 VSS bumps. Each bump feeds its net over a 16 um pad on M9, given as source points every 2 um along each M9 strap of its net under the pad, 324 points for VDD and 306 for VSS. The top's mesh has M8 and M9 straps 1.6 um wide at an 8 um pitch. A chip that feeds the block with fewer bumps, or through a smaller pad, must analyse the drop again, because M9 is thin and the top's share has 0.17% left on VSS.

11. Estimates
=============

The nine SRAMs are fakeram macros (fakeram7_128x64 and fakeram_256x64) with typical views only. The figures that rest on those views are estimates, and they are given in the following list.

- Every path into or out of an SRAM is timed at SS and FF on the typical tables with a 10% margin, aged at SS. None of them starts or ends at a port of the block, so the timing views hold no SRAM arc.
- The power of the block and of each lane counts for each SRAM only what its Liberty states.
- The static drop at both levels takes the SRAMs at 3 mW (256x64) and 2 mW (128x64) at full rate.

The fakeram GDS cells are empty, so rfd_top.gds holds no SRAM layout. The chip must place the real memories' layout in the cells ``fakeram7_128x64`` and ``fakeram_256x64``.

12. Open items
==============

The following items are open.

- Clock trunk wire leaves M6 and M7 outside pin access in 23 of 245 trunk nets at the top, 9.2 um in all, and in 12 of 150 at the lane, 8.6 um (clock_layers_rfd_top.txt, clock_layers_rfd_lane.txt).
- Figures marked "development" were not measured again on runs 21 to 23.
- The views take an ideal transition at the clock ports (section 4).
- In the top's GDS every shape of the library cells that the lane also uses stands twice, since the lane's GDS was merged with its own copies of those cells. The shapes are identical, and drc and lvs pass on the GDS.
- The M9 supply straps end 9 nm past the south and north edges, in the GDS and in the abstract's supply pins, 74 rectangles in all. On the final top, from which the GDS is written, 54 VSS shapes on M1, M2, M3 and M5, most of them straps in the central column, also end up to 23 nm past the north edge, and the abstract leaves them out of its pins. The abstract's obstructions are cut back to the outline.
- The lanes' own views, which the top reads in the flow and at sign-off, are written without the grade's derates, since ``write_timing_model`` sets them aside. The top's views read them only on the scan outputs, and flat timing covers the lanes' paths.
