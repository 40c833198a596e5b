===========================================================
Run 11: the rebuilt lane, its ECO and the top's new outline
===========================================================

1. Runs
=======

The lane built with the tree fix of commit 5ed320a (build/flow_l3/rfd_lane) was taken through detailed routing, fill and GDS with eight threads. Its views were written one corner a session from 6_final, and ``signoff run signoff/rfd_lane.toml -D build=build/flow_l3 --record`` ran whole on it at commit 1dd2330. The slew misses that it left were repaired by the scripted ECO of section 4 (``make eco``, build/flow_l4/rfd_lane).

The top was placed twice on a new outline, at the platform's target density of 60% (build/flow_ta) and at 70% (build/flow_tb). The second was taken through its clock tree against the rebuilt lane's views. Figures are the flow's own at SS with the aging derate, OCV and uncertainty (``make timing``), with the sign-off's functional mode (``SIGNOFF_MODE=func``) after the tree, and are estimates.

2. The lane
===========

Detailed routing ended with no violation, and the flow's final report read +3.6 ps of setup slack. The sign-off run passed slack, clocks, grid, lvs, routing, drc, ir, power, gatesim, mutants, rtl and the rest. Its verdict was SIGNOFF FAIL only because the pending rows for slack and clocks no longer matched a failure, and the tool asks for such rows to be removed. They are removed. The one real failure was electrical.

Sixteen pins broke the 75 ps slew limit at SS. The worst was the port scan_out[2] at 192 ps. The chains are stitched after placement, so the placer then drew that port's output buffer 113 um from its pin to the chain's last flop, and the port's own wire carried the slew. scan_out[1] (100 ps, 82 um) and scan_out[3] (33 um) had the same cause. The other thirteen pins were within 5 ps of the limit.

The clock-layer check found 24 of 110 trunk nets leaving M6 and M7, 243 um in all, mostly M5 on the leaf-level trunks. The scan shift check passed all four chains of the routed netlist in 1,207 cycles.

3. The top's outline and placement
==================================

The old outline was 1.470:1. The column stays at 73.224 um, since the lanes fix the die's width, and the band grows from 24.84 to 35.64 um. The outline is then 300.024 by 214.920 um, 1.396:1, and all levels fill 51.4% of it at placement. That is the outline which 52% over all levels gives.

At the platform's 60% density, the fit engine's second cross product still spread into the band's west arm, and its multiplicand wire took eleven buffers across 70 um (-107.7 ps). At 70% the engine stayed in the column and the placed top met setup with +50.1 ps. The floorplan check passed utilization, aspect, keep-outs, pin sides, orientation, routing layers, SLVT share (0.2%) and chains.

The tree builder put the header SRAM on its macro tree in run 10, and the flops that capture its data missed hold by up to 98 ps. Its clock pin now leaves the tree before CTS and joins the leaf net of the nearest flop of the intake's core after it (flow/common/sram_clock.tcl, cts.tcl). The first attempt edited the connection in the database and stopped the repair on EST-0104. The timer's own edits, disconnect_pin and connect_pin, keep its graph in step.

After the tree, the top read +12.9 ps on core_clk paths and +6.5 ps on fabric_clk paths at SS in the functional mode, and +63.8 ps at FF. Hold repair inserted 7,976 buffers. Global routing then stopped on DRT-0073 at the lanes' clock pins. The placement had started from the top's 1_synth.odb of run 09, which holds the lane master read from the run 07 views, so this top rested on the old lane's pins, and its figures are estimates on that basis. The top was then rebuilt from 1_synth with the rebuilt lane's views, and placed again at 70%. That placement reads -50.5 ps at SS, at only two endpoints, scan_out[6] and scan_out[14]. Lanes drive both, and before the tree the lane view's clock-to-output carries the lane's own insertion delay against the top's ideal clock. Every other endpoint meets, the fit engine's worst path included. After its tree, with 7,962 hold buffers, it read +5.1 ps on core_clk paths, the fit engine's worst at +9.2 ps, and -8.2 ps on one display input of fabric_clk at SS in the functional mode. Its global routing stopped on DRT-0073 at the same four clock pins, now at the rebuilt lane's pin position. The stale master was therefore a fault of its own and not the cause. The clock pin has the same shape, layer and track as its neighbours core_rst_n and scan_en, which find access points, and no cell or top-level strap stands within 0.2 um of it. The cause is not found, and routing and GDS were not reached.

4. The lane's ECO
=================

``make eco`` runs flow/common/eco.tcl on 5_route.odb. Each output buffer more than 30 um from its pin is moved one micron inside the pin's edge, repair_design runs with the flow's slew margin, and the nets of every new or moved cell lose their wires before incremental global and detailed routing. Fill, the final report and GDS then run as in the flow.

The first attempt moved every output buffer more than 10 um from its pin, 56 in all, and global routing failed on the crowded south edge (GRT-0232). The second failed on a deprecated routing-layer argument (DRT-0509). The third moved three buffers, repaired 58 nets and sent them to incremental routing. Its detailed route reran the router's passes over the whole lane, left 228 violations after the first repair pass, and was still running at the end of the session (build/flow_l4). Its slew, setup and routing are therefore not measured.

5. Report lines
===============

The tool's lines are given below::

    [INFO DRT-0199]   Number of violations = 0.                                  (lane, route)
    worst slack max 3.64                                                          (lane, final report)
    fail slew/func/SS: 16 pins over; worst scan_out[2] 0.1924 ns (at most 0.075)
    fail pending/*: nothing fails under the pending row rfd_lane:slack: remove the row
    SIGNOFF FAIL rfd_lane (not signed off): 25 passed; failed: slack, clocks; open: electrical
    FAIL  clock-layers   24 of 110 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted
    PASS  rfd_lane scan shift: 4 of 4 chains pass in 1207 cycles, 69 s
    worst slack max -107.7    fit_engine/taken_sy[0] -> fit_engine/cross_sum[0][39]  (top, 60%)
    worst slack max 50.1                                                          (top, 70%)
    scan_out[6] (output)                  441.50  491.95  -50.45 (VIOLATED)         (top rebuilt, 70%)
    PASS  aspect             1.396:1 (300.024 by 214.920 um)
    PASS  utilization        51.4% (cells 28531 um2, SRAM 4615 um2, core 64481 um2; band 45-60%)
    cts: intake/core/header_memory/memory on clknet_leaf_347_core_clk_regs, 3.857 um from intake/core/stage_entry\[11\]$_DFFE_PP_
    [INFO RSZ-0032] Inserted 7976 hold buffers.                                   (top, tree)
    [ERROR DRT-0073] No access point for lane_slot\[0\].present.lane_unit/core_clk (rfd_lane).   (both top builds)
    eco: output417 moved 113.3 um to its pin scan_out[2]

6. Results
==========

The lane's recorded whole run is given in the following table against run 10.

===================  ==================  ==================
Figure               Run 10 (efe02ca)    Run 11 (1dd2330)
===================  ==================  ==================
Setup slack, SS      -14.0 ps            +3.6 ps
Hold slack, FF       not passed          +12.1 ps
Port skew, SS        102 ps              21 ps
Clock slew           50.4 ps             24.5 ps
Slew misses, SS      129 pins            16 pins
Power, TT            29.27 mW            26.80 mW
Drop                 0.315%              0.315%
Trunk nets off M6    35 of 361           24 of 110
===================  ==================  ==================

The top's figures are given in the following table. They rest on estimated parasitics and the old lane master, and are estimates.

================================  ==========  ==========  ===============
Build and stage                   WNS, ps     Hold, ps    Hold buffers
================================  ==========  ==========  ===============
top, 60%, placement               -107.7      +27.2       n/a
top, 70%, placement               +50.1       +23.0       n/a
top, 70%, tree, SS, core_clk      +12.9       +39.5       7,976
top, 70%, tree, FF                +63.8       +14.9       7,976
top, rebuilt, 70%, placement      -50.5       +35.5       n/a
top, rebuilt, tree, SS, core_clk  +5.1        +39.8       7,962
top, rebuilt, tree, SS, fabric    -8.2        +39.8       7,962
top, rebuilt, tree, SS, scan in   -328.3      +39.8       7,962
================================  ==========  ==========  ===============

7. Failed or not checked
========================

In the functional mode the scan inputs read -179 ps at SS after the first tree and -328 ps after the rebuilt one. Each scan input is budgeted on core_clk, and three of them feed a fabric_clk flop first, so the path is a crossing whose 943 ps bound the input's own budget already fills. A reset synchronizer's scan input behind a fabric_clk lockup latch reads -136 ps against reg_clk. Both paths carry data only while scan_en is high. They need budgets on the clock of each chain's end and a bound for the fabric to register link. They are not fixed.

The lane's ECO has no routed result and no sign-off run. The top has no routed database, GDS or sign-off run, and flat timing across the levels was not run. The lane's clock trunks still leave M6 and M7.
