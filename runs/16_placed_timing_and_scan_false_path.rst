=====================================================================
Run 16: placed timing of both levels and the scan path into the lanes
=====================================================================

1. Runs
=======

The lane was built again from synthesis with the stream buffer of commit b67a3b9 (build/flow_l13/rfd_lane, eight threads). Two copies of its floorplan were placed at higher densities (build/flow_l13_d70 and flow_l13_d75, four threads each). The placement of build/flow_l13 was then repeated with the lane flow of commit 4637480, and the whole lane chain was started from synthesis on that commit (build/flow_l14/rfd_lane, eight threads). The top was built from synthesis with the top flow of commit 130d890 on the views of the lane of record (build/flow_th/rfd_top, six threads). The placed top of run 14 (build/flow_te) was timed again on the same views. Flat timing ran on the top's whole run of run 15 with the lane of record (build/signoff). Timing figures are the flow's own at SS with the aging derate, OCV, uncertainty and placement parasitics (``make timing STAGE=3_place``), and are estimates.

2. The lane's placed timing
===========================

The lane of record read -58.3 ps at placement, on one path from the chroma decoder's ``queue_count`` through its tile end into the stream buffer's credit sum. The tile end chose between the skipped words and the refill grant, and a 7-bit adder then added the dropped word, so the late select sat ahead of the carry chain. Both sums are now made from local state and the tile end picks between them. A Yosys equivalence run (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) proves the new stream buffer equal to the old one, 1,575 of 1,575 cells, and it found 27 unproven cells when one ``||`` of the new sum was planted as ``&&``. The bench figures stay at 1,131 and 1,163 cycles a tile.

The credit endpoint went from -58.3 to +139.2 ps. The whole placement moved with the changed netlist, though. The luma decoder now spread over 84 um of the lane's width against 62 before, and its loop from ``slot`` through the window to ``k_odd`` took fifteen buffers, six of them wire repeaters. The placed lane read -86.8 ps with 207 failing endpoints, all in the luma decoder. A higher target density did not hold the decoder together (-62.0 ps at 70% and -67.6 ps at 75%), so density is not the cause.

The flow repairs setup only after the tree, and the lane of record's tree repair had met timing there. The stock flow's optional post-placement repair step (``repair_timing_post_place.tcl``) took the same placement to -5.2 ps, mostly by swapping cells to a faster Vt. The lane flow now runs ``repair_timing -setup`` on the legalized placement in its detailed placement hook (flow/common/place_repair.tcl), with the flow's don't-use list, and the tree starts from that placement. Hold waits for the tree, since the stock step had used the barred HB cells for 63 hold buffers. The repair resized 104 cells (93 Vt swaps, 11 larger), removed 8 buffers and added 6. The placed lane then reads -6.6 ps. The rebuild from synthesis in build/flow_l14 placed the lane identically, -6.6 ps again.

3. The top's placed timing
==========================

The pending figure of -50.5 ps came from run 11. The placement of run 14 (build/flow_te), timed on the lane of record's views, reads -36.6 ps at ``scan_out[5]``, with 565 pins over the slew limit. Most of those are display outputs, whose buffers stand up to 100 um from their pins.

The top flow of commit 130d890 spreads the north and south pins over the column at placement, 0.5 um clear of the lanes' outlines, and drives every output whose buffer stands over 30 um from its pin through BUFx6f repeaters before the placement's repair (flow/common/port_repeaters.tcl, 679 ports). Its placement in build/flow_th reads -20.9 ps at ``scan_out[6]``, with no pin over the slew limit. The same build has M8 and M9 at an 8 um pitch and redraws the clock trunks' guides on M6 and M7 after global routing (102 nets, 304 runs moved up). Global routing ended with no overflow.

4. The scan path into the lanes
===============================

Flat timing had failed one of its six runs, setup at SS in the functional mode by 31.5 ps, on the path from the lockup latch ``scan_lockup_12`` into lanes 2 and 3. The latch opens on the falling edge, so the path has half a cycle, and it carries scan data only. In the functional mode ``scan_en`` is held low, and every scan flop then loads its D input. The top's SDC now sets a setup false path in the functional mode from the core clock through the outputs of the lockup latches and the lanes' scan inputs. Hold stays checked, and shift mode times the same paths at the tester clock. A first form, from every lockup latch, also covered the five latches of fabric_clk whose paths into the lanes are crossings, and sign-off's constrained check then failed on those paths for want of a bound (so_exc16). The false path now starts from core_clk alone, and the crossings keep their ``set_max_delay``.

scripts/check_scan_paths.tcl proves the premise on a routed level. It traces every scan flop's enable, and each lane's ``scan_en`` pin at the top, back through buffers and inverters to a port, which must be ``scan_en`` with an even count of inversions. It follows each lockup latch at the top, and each scan input of the lane, forward through buffers, inverters and lockup latches, and every other sink must be a scan input or a scan output. On the routed top of run 14 it passes 10,037 enable pins and 18 latches, and on the lane of record 4,443 enable pins and 4 scan inputs. With one flop's enable moved to a NAND2 output (tests/cases/own_checks/scan_enable_gated.tcl) it fails and names that flop.

With the final form the three flat runs of the functional mode pass, setup +2.3 ps at SS and hold +3.1 ps at FF (top16b), as they did with the first form. The shift-mode runs were made with the first form (top16s), whose shift branch is the same, and pass with hold +3.1 ps at FF. On the routed top of run 14 the exceptions, constrained and sdc checks pass every item (so_exc16b). The exceptions check notes that a false path inside one clock needs the project's proof, which scripts/check_scan_paths.tcl gives. The early run on the top's netlist passes the same three checks (ci/early16b in the CI clone), since the synthesized netlist has no latches and the exception is not set there.

5. The rebuilt levels
=====================

The top of build/flow_th routed in 2 h 17 min on six threads, from 20,640 violations after the first pass to 1 at the end. The one left is an M6 spacing miss between VSS and the west pin ``reg_rdata[20]`` at the die's edge (0.042, 97.537 um). The routed top's 11 violations of run 14 are gone, the north ones among them. Sign-off's checks on it (so_th, ``--only routing,electrical,clocks,ir`` with the lane of record) read as follows. The drop is 1.07% on VDD and 1.40% on VSS against 1.6%, as on the trial, so ir passes and its pending row goes. Slew misses fell from 803 to 49 pins at SS. The worst is 167.7 ps at lane 2's ``scan_in[2]``, on the long net from the lockup latch scan_lockup_12 (113.4 ps at its output), and leaf clock buffers' inputs reach 90 ps at TT. Clock slew is 45.97 ps at TT at ``intake/core/stage_entry[4]/CLK`` against 45, 2 of 10,051 pins, where run 14 read 77.0 ps. The clock-layer report counts 38 of 102 trunk nets leaving M6 and M7, 218.5 um in all, against 46 of 108 and 505 um. The scan path check passes on it. The flow's own final report reads -21.75 ps, in its functional view with ``scan_en`` free, where the latch paths into the lanes are not excepted.

The lane of build/flow_l14 went through the whole chain, its ECO and its views on commit 4637480 in 3 h 21 min. Sign-off's checks with the lane's own settings (lane14) pass slack (setup +4.0 ps at SS, hold +12.4 ps at FF), routing (no violation) and clocks, and fail electrical by 0.66 ps at SS on 5 pins and by 3.1 ps at FF on 9 pins, all in the stream buffer. Its clock-layer report counts 17 of 134 trunk nets leaving M6 and M7, 40.1 um in all, against 25 of 110 and 80.1 um on the lane of record. The lane of record stays build/flow_l12. Its netlist passes sign-off's equiv (6 of 6) and rtl (7 of 7) checks against the RTL of commit b67a3b9 (so_l12_equiv16), so it stands for the new stream buffer.

Whole runs followed, without ``--record``. The lane of record's whole run at commit 62dd6e9 (so_l12_whole) ends SIGNOFF PASS with 29 checks passed, on the RTL with the new stream buffer. The rebuilt top's whole run at the same commit (so_th_whole, with the lane of record) ends SIGNOFF FAIL with 25 checks passed, among them slack (setup +13.3 ps at SS, hold +5.2 ps), lvs, drc, ir, equiv, rtl and gatesim. Size, routing, clocks and electrical stay open under their rows. Levels fails because build/signoff/rfd_lane still holds the lane's run from before the stream buffer changed, and record fails because four figures differ from those recorded for the top of run 14 (cell area 10,909 against 10,645 um2, 17 exceptions against 16). Both are met by recording the two whole runs in order, lane first.

6. Report lines
===============

The tool's lines are given below::

    worst slack max -58.3   rice_chroma/queue_count[1] -> credit_chroma_words[5]   (lane of record)
    worst slack max -86.8   rice_luma/slot[0][32] -> rice_luma/k_odd[1]            (flow_l13, before repair)
    worst credit_chroma_words 139.2
    final |  8 | 104 | 6 | 0 | 6 | +0.0% | 0.201 | 0.0 | 0.0 | 0 | rice_luma/position[9]
    worst slack max -6.6    rice_luma/k_even[7]                                    (flow_l13 and flow_l14)
    worst slack max -36.6   scan_out[5]                                            (flow_te, 565 slew pins)
    worst slack max -20.9   scan_out[6]                                            (flow_th, 0 slew pins)
    repeaters: 679 output pins driven through repeaters
    clock guides: 102 trunk nets redrawn, 304 runs moved up to M6 and M7
    PASS  scan-paths     rfd_top: 10037 scan enable pins follow scan_en, 18 starts reach only 18 scan inputs and outputs
    PASS  scan-paths     rfd_lane: 4443 scan enable pins follow scan_en, 4 starts reach only 4 scan inputs and outputs
    rules/Metal_Spacing/M6: 1 ... VSS and reg_rdata[20] at 0.042 97.537 um     (flow_th)
    Percentage drop  : 1.07 %   (VDD)     Percentage drop  : 1.40 %   (VSS)      (flow_th)
    slew/func/SS: 49 pins over; worst lane_slot[2].present.lane_unit/scan_in[2] 0.1677 ns
    slew/func/TT: 45.971 ps (at most 45), intake/core/stage_entry[4]$_DFFE_PP_/CLK; 2 of 10051 pins over
    FAIL  clock-layers   38 of 102 trunk nets leave M6 and M7 beyond pin access     (flow_th)
    FAIL  clock-layers   17 of 134 trunk nets leave M6 and M7 beyond pin access     (flow_l14)
    slew/func/SS: 5 pins over; worst stream_buffer/_6830_/B 0.07566 ns              (flow_l14)
    SIGNOFF PASS rfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
    SIGNOFF FAIL rfd_top (not signed off): 25 passed; failed: levels, record; open: size, routing, clocks, electrical
    fail rfd_lane: build/signoff/rfd_lane/report.json says PASS, but changed since: rtl/rfd_stream_buffer.sv
    PASS  flat/func/slow       setup 2.3 ps (TNS 0.0), hold 13.7 ps (TNS 0.0), lane hold 13.7 ps
    crossings/func  fail  fabric_clk to core_clk: no bound on the paths to lane_slot[0].present.lane_unit/scan_in[0] ... (first form)
    PASS  constrained  19 of 19 items passed                                         (final form)

7. Results
==========

The placed figures are given in the following table.

=====================================  ===========  ==========  ==========  ===========
Build                                  WNS, ps      TNS, ps     Failing     Cell area
=====================================  ===========  ==========  ==========  ===========
lane of record (flow_l12)              -58.3        -637        64          4,678 um2
lane, credit select (flow_l13)         -86.8        -4,237      207         n/a
lane, credit select, 70% density       -62.0        -4,891      163         n/a
lane, credit select, 75% density       -67.6        -1,213      91          n/a
lane, placement repair (flow_l13/l14)  -6.6         -42.8       22          4,694 um2
top of run 14 (flow_te)                -36.6        -93.7       4           9,777 um2
top, pins, repeaters (flow_th)         -20.9        -68.5       4           10,047 um2
=====================================  ===========  ==========  ==========  ===========

The routed top before and after the rebuild is given in the following table.

===========================  ===================  ===================
Item                         Run 14 (flow_te)     Run 16 (flow_th)
===========================  ===================  ===================
Route violations             11                   1
Drop, VDD and VSS            2.73% and 2.75%      1.07% and 1.40%
Slew misses at SS            803 pins, 245 ps     49 pins, 167.7 ps
Clock slew at TT             77.0 ps              45.97 ps
Trunk nets off M6 and M7     46 of 108, 505 um    38 of 102, 218.5 um
===========================  ===================  ===================

Flat timing is given in the following table, before and after the exception.

=======  =======  ================  ===============
Mode     Corner   Before, ps        After, ps
=======  =======  ================  ===============
func     slow     -31.5 setup       +2.3 setup
func     fast     pass              +185.7 setup, +3.1 hold
func     typical  pass              +129.8 setup
shift    slow     pass              +29.5 hold
shift    fast     pass              +3.1 hold
shift    typical  pass              +15.7 hold
=======  =======  ================  ===============

8. Not checked
==============

The flow still times the latch paths in its own functional view, where ``scan_en`` is free, and repairs them. Neither rebuilt level is of record. Neither whole run was recorded. The rebuilt lane fails electrical narrowly, and the top's remaining slew misses and its spacing miss have no fix yet. The lane of record and the top of record were made from the stream buffer before commit b67a3b9, which the equivalence run shows to be equal.
