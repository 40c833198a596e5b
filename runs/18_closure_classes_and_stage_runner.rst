=====================================================================
Run 18: the closure's violation classes, and builds by stage stamp
=====================================================================

1. Runs
=======

The lane was built from synthesis by ``make lane NUM_CORES=8`` through flow/stage.sh, on the RTL of commit caf9905 (build/flow_lt/rfd_lane, moved there after the run). Its stages took the flow files as they stood when each stage began, so its placement used the pin and latch rules of commit 144069c, its route the clock guides of commit 9ec622c, and its final stage the ECO of commit a68f84d. The whole chain took 3 h 28 min. Sign-off's routing, electrical, slack and clocks checks ran on it with the lane's own settings (so_lt). The ECO's new steps were tried first on a copy of the lane of run 16 (a scratch folder under build/, so_l14eco).

The top was built from synthesis with the top flow of commit 98b6a1a on the views of the lane of run 16 (build/flow_ti/rfd_top, six threads). Three starts stopped in placement, on a variable that the stage cannot read, on a bracket, and on the south edge's slot count (section 2), and a fourth in detailed placement on two overlapping latches (section 3). Five variants of the clock tree were built on that top's placement, each timed on the placement estimate at SS (a scratch folder under build/). The trunk wires below M6 of the routed top and lane of run 16 were listed segment by segment with what lies above them. The size check ran on the top of run 16 (so_size).

The top of build/flow_ti then routed in 2 h 07 min on six threads, from 27,553 violations after the first pass to none, and went through the flow's final report and GDS without its ECO. Sign-off's routing, electrical and clocks checks ran on it with the lane of run 16 (so_ti).

The lane chain was then started again on commit 8ecabd1, with the RTL of run 17, into build/flow/rfd_lane. It ran through its views in 3 h 04 min, and its stamps match the flow files of the last commit of this run. Sign-off's routing, electrical, slack and clocks checks pass on it (so_lane18), with setup +0.7 ps at SS and hold +7.6 ps at FF. Its ECO read -30.4 ps after the slew rounds and +0.7 ps after 254 swaps, with no faster twin left on its failing paths. It places at -6.4 ps, and 11 of its 150 trunk nets leave M6 and M7, 7.1 um in all. The top's chain was started on it (``make top NUM_CORES=8``) and had reached placement when this record was written.

2. Pins against supply straps
=============================

The top's one routing violation of run 16 was an M6 spacing miss between VSS and the west pin ``reg_rdata[20]``. The pin's top edge stood at 97.504 um and the strap's bottom edge at 97.569 um, 65 nm apart. The strap is 288 nm wide, and the M6 spacing table asks 72 nm beside any wire wider than 33 nm, where the pin placer had kept 60 nm from the strap's edge to the pin's center. Every pin now keeps its center the table's spacing for that strap plus one pin width away from each strap of its layer that reaches its edge, found by query on every edge's pin layers (``IO_PLACER_H`` and ``IO_PLACER_V``) at both levels. The top excludes 87 spans and the lane 102.

The top of build/flow_ti routed without a violation, and sign-off's routing check passes every item on it but the pending row's, which is now removed (so_ti), where the top of run 16 kept the one at ``reg_rdata[20]``.

The wider spans left the top's south edge 1,333 track slots for its 692 pins, where the spread had asked for two slots a pin. The slots now count from the pin's center, and the spread takes every slot at an even step of 1.93, so a few pins stand on neighbouring slots. The north edge has 1,764 slots for 544 pins.

3. Lockup latches into the lanes
================================

Lane 2's ``scan_in[2]`` read 167.7 ps of slew at SS on the top of run 16, driven by the DLLx1 latch ``scan_lockup_12`` (113.4 ps at its own output), which the stitch had placed at the segment's last flop. Each lane-entry latch is now fixed on the first free site 2.5 um outside the lane opposite its scan pin, and the flop's net, which repair can buffer, carries the distance. On the top of build/flow_ti the 16 entry latches stand 2.5 um below or above the lanes' scan pins. Repair then sized two of them up in place into their neighbours, and detailed placement stopped (DPL-0033), so each latch keeps its own width free on both sides.

Sign-off's electrical check on that top, before its ECO, finds 7 pins over 75 ps at SS and none at TT or FF, against 49 at SS on the top of run 16. No lane scan input is among them. The worst are 79.9 ps at the D pin of the pass-through flop ``disp_out_data[124]`` and 78.5 ps in the fit engine. The ECO's slew round on the extraction is the step for these, and it was not run on this top.

4. Clock slew and the tree's buffers
====================================

The leaf buffers' inputs of run 16 reached 92 ps at SS. The net ``clknet_5_5_0_core_clk_regs`` runs from one BUFx24 at (143.5, 57.1) to nine leaf buffers down to y = 4.2 um, 53 um away. Its inputs read 70 ps on the placement estimate and 92 ps on the extraction, with 11.4 fF of wire, 23 to 32 fF of pins and a 7.9 fF dummy load. The stage length is the cause, and the estimate's clock wire on M6 understates the extracted one by about 30%.

The variants of the tree on one placement are given in the following table. Buffer inputs are those of every tree buffer at SS on the placement estimate.

=================================================  ======  ========  ========  ==========
Tree builder settings                              Inputs  Inputs    Buffers   Worst sink
                                                   >40 ps  >50 ps              slew, ps
=================================================  ======  ========  ========  ==========
stock (clustering, clock net repair)               341     82        653       28.8
buffers 30 um apart, 20 um at branch ends          317     55        693       28.6
same, characterized to 30 or 20 ps                 317     55        693       28.6
same, two levels of sink clustering                317     55        693       28.6
buffers 30 and 20 um, clusters of 12 within 25 um  85      9         1,066     38.6
buffers 30 and 20 um, clusters of 16 within 30 um  310     77        792       31.8
=================================================  ======  ========  ========  ==========

The top of build/flow_ti was built with the second row's settings. The top flow now uses the fifth, the first that shortens the branches into the leaf buffers. Its worst sink, the latch ``scan_lockup_4``, reads 38.6 ps on the estimate, which the extraction's excess could take over 45 ps. That one pin is to be read on the routed top.

The top of build/flow_ti, whose tree has the second row's settings, passes every item of sign-off's clocks check but the pending row's, which is now removed (so_ti), with clock slew 37.6 ps against 45.97 on the top of run 16, clock skew 70.3 ps and port skew 10.6 ps. None of its leaf buffers' inputs is among the electrical check's misses.

5. Clock trunks below M6
========================

Every long trunk run below M6 of run 16 lay under a supply strap of the layer that the guide had given it. Some of them are given in the following table.

==========================================  =====  ======  ======================
Trunk net                                   Level  Length  Above it
==========================================  =====  ======  ======================
top clknet_2_2_0_core_clk_regs              M5     13.8    M7 VSS strap
top clknet_3_6_0_core_clk_regs              M5     13.8    M7 VDD and VSS straps
top clknet_4_14_0_fabric_clk                M5     11.7    M7 VSS strap
top clknet_5_19_0_core_clk_regs             M5     11.6    M7 VDD strap
top clknet_5_3_0_core_clk_regs              M4     6.1     M6 VDD and VSS straps
lane clknet_3_6__leaf_core_clk_regs         M5     7.5     M7 VDD strap
lane clknet_0_core_clk_regs                 M4     4.1     M6 VDD and VSS straps
==========================================  =====  ======  ======================

The guides of run 16 lifted each run to M7 if vertical and M6 if horizontal, in the gcell strip in which the global router had left it, without looking at the straps. Where a strap fills that strip the detailed router finds no track on the guide's layer and drops the run a layer below, under the strap. flow/common/clock_guides.tcl now counts the free tracks of each run's strip along the run, with each strap widened by its spacing, and moves a run with fewer than two to the nearest free strip within three gcells, joined at both ends on the other trunk layer. After global routing it moved 51 runs on the lane and 141 on the top.

The lane of build/flow_lt, routed with the moved guides, had 13 of 98 trunk nets below M6 beyond pin access, 16.0 um in all, and after its ECO 10 of 98 and 7.1 um. The longest, 2.8 um beyond pin access on M5, belongs to a net of the core clock's tree 6 um inside the lane's east edge, with no strap above it. The output packer's gated clocks keep runs of up to 2 um within 20 um of the south edge, among the south pins' M5 and M7 wires, and a few of those still lie under a strap, in strips that had two free tracks that the router did not take. The check counts wire below M6 within 1.5 um of a pin of the same net as pin access.

The top of build/flow_ti, routed with the moved guides, has 12 of 146 trunk nets below M6 beyond pin access, 10.2 um in all, against 38 of 102 and 218.5 um on the top of run 16. Its longest runs, 2.4 to 3.8 um on M5, lie in the central column between x = 147 and 165 um with no strap above them, where the display bus and the intake's wires fill the M7 tracks. The tree of this top has 146 trunk nets against 102, from the second tree setting of section 4.

6. The lane's slew and the ECO
===============================

The lane of run 16 left its ECO with five stream-buffer pins up to 75.66 ps at SS and nine up to 78.1 ps at FF, all on the net of the buffer ``place20503``. The ECO had repaired slew on the placement estimate, which read that net under the margin. Driver swaps to a faster threshold voltage reached 28 pins and 6 drivers on the extraction, but that buffer had no faster twin. The ECO now has a second slew round that reads the first round's extraction and repairs to 5% under the limit, and the cell swaps that follow also take the driver of every pin within 5% of the limit one threshold step faster. On the copy of the lane of run 16 the second round buffered 2 nets and one swap followed, and sign-off passed electrical, slack (setup +4.1 ps at SS, hold +12.4 ps at FF) and clocks (so_l14eco).

On build/flow_lt the first round found 137 slew misses on the estimate and inserted 204 buffers in 118 nets, the second found 2 on the extraction, and the swaps found none left within 5% of the limit. Setup read -44.0 ps after the slew rounds and +1.5 ps after 245 swaps, which had no cell left to swap. Sign-off passed routing, electrical, slack and clocks (so_lt), with setup +1.5 ps at SS and hold +10.4 ps at FF, where the lane of run 16 had +4.0 and +12.4.

7. Stages by their inputs' content
==================================

``make signoff`` no longer empties the build folder. Each stage of each level (synthesis, floorplan, placement, tree, route, the ECO with its final reports and GDS, and the lane's views) runs through flow/stage.sh, which writes a SHA-256 stamp of the earlier stage's stamp, the thread count, the don't-use list and the content of the stage's input files beside the results, and skips the stage while the stamp holds and its output exists. The top's synthesis starts from the stamp of the lane's views. The ECO stage copies the filled route back to 5_route.odb first, since the ECO rewrites it. ``make signoff`` then records both levels' whole runs with ``--record``. A stage that stops leaves no stamp, so the next run starts from it.

A flow file changed while a chain runs leaves the stages before the change with stamps that no longer hold. The chain of build/flow_lt is such a case, and it is rebuilt by the chain started on commit 8ecabd1.

8. Report lines
===============

The tool's lines are given below::

    pin M6 0 97472 69 97504 / VSS M6 0 97569 300024 97857                      (reg_rdata[20], run 16)
    io: 87 spans of the edges kept clear of supply straps                       (flow_ti)
    Error: io_placement.tcl, 23 1295 track slots for 692 bottom pins            (first rule)
    io: 692 bottom pins spread over 1333 track slots from 113.900 to 186.124 um
    [ERROR DPL-0033] detailed placement checks failed.                          (scan_lockup_17 over scan_lockup_16)
    scan_stitch: 10033 flops on 16 chains, 18 lockup latches, lengths 1738 ... 1737
    estimate clkbuf_leaf_348_core_clk_regs/A 69.859550 / spef ... 92.312851      (run 16)
    clock guides: 146 trunk nets redrawn, 350 runs moved up to M6 and M7, 141 runs moved beside a strap   (flow_ti)
    FAIL  clock-layers   10 of 98 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted   (flow_lt)
    [INFO DRT-0199]   Number of violations = 0.                                 (flow_ti, 2:06:45)
    FAIL  clock-layers   12 of 146 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted  (flow_ti)
    finish report_worst_slack / worst slack max -0.49                           (flow_ti, flow's view)
    fail slew/func/SS: 7 pins over; worst passthrough/disp_out_data[124]$_DFF_P_/D 0.07993 ns (so_ti)
    FAIL  routing      5 of 6 items passed / fail pending/*: nothing fails under the pending row rfd_top:routing: remove the row   (so_ti)
    FAIL  clocks       22 of 23 items passed / fail pending/*: nothing fails under the pending row rfd_top:clocks: remove the row     (so_ti)
    eco: slew 75.66 ps at stream_buffer/_6830_/B, driven by stream_buffer/place20503/Y          (l14eco)
    eco: round 1, 11 pins at or over 71.25 ps, 1 drivers / eco: round 2, 0 pins at or over 71.25 ps (l14eco)
    eco: setup -44.0 ps, hold 6.2 ps before swaps / eco: 245 cells swapped       (flow_lt)
    PASS  electrical   13 of 13 items passed                                   (so_lt)
    figures: wire_length_um=1.9066e+05 period_ns=0.943 setup_slack_ns=0.001521 hold_slack_ns=0.010403   (so_lt)
    figures: wire_length_um=1.906e+05 period_ns=0.943 setup_slack_ns=0.000747 hold_slack_ns=0.007631    (so_lane18)
    FAIL  size  ... nothing fails under the pending row rfd_top:size: remove the row   (so_size, synth_cells=63152)

9. Results
==========

The figures before and after are given in the following table.

================================  ==========================  ==========================
Item                              Before                      After
================================  ==========================  ==========================
Lane electrical at sign-off       5 pins at SS, 9 at FF       pass (so_lt)
                                  (flow_l14)
Lane setup, hold at sign-off      +4.0, +12.4 ps (flow_l14)   +1.5, +10.4 ps (so_lt),
                                                              +0.7, +7.6 ps on the RTL
                                                              of run 17 (so_lane18)
Lane trunk nets below M6          17 of 134, 40.1 um          10 of 98, 7.1 um
Lane routing                      0 violations                0 violations
Top routing, detailed router      1 violation (flow_th)       0 (flow_ti)
Top slew at SS, sign-off          49 pins, worst 167.7 ps     7 pins, worst 79.9 ps
                                  (flow_th)                   (flow_ti, before ECO)
Top clock slew, sign-off          45.97 ps, 2 pins over       37.6 ps, pass (flow_ti)
Top trunk nets below M6           38 of 102, 218.5 um         12 of 146, 10.2 um
                                  (flow_th)                   (flow_ti, before ECO)
Lane placed WNS, flow's estimate  -6.6 ps                     -4.8 ps
Top size check                    59,633 against 36,000       63,152 against 78,000, pass
Tree buffer inputs over 50 ps     82 (stock)                  9 (clusters of 12 in 25 um)
Top pin clearance to straps       60 nm to the pin's center   spacing table plus a pin
                                                              width
================================  ==========================  ==========================

10. Not checked
===============

The top of build/flow_ti was built with the second tree setting of section 4, not the one the flow now uses, on the lane views of run 16, and did not go through its ECO. Its setup and hold were not checked at sign-off. The flow's own final report reads -0.49 ps in its functional view with scan_en free (-21.75 ps on the top of run 16). No level was taken through ``make signoff``, and no whole run was recorded. The lane of build/flow_lt carries the RTL before run 17's stream-buffer change. Its setup margin fell from +4.0 to +1.5 ps, and the lane of build/flow/rfd_lane on the new RTL has +0.7 ps, with the ECO's swaps exhausted on its failing paths. That was not traced to a cause, and flat timing has not been run on either. The lane's and the top's views still lack the aging and OCV derates, which flat timing alone covers.
