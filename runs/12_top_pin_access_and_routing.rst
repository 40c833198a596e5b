=================================================================
Run 12: the lanes' pin access, the top's routing and scan budgets
=================================================================

1. Runs
=======

The top was rebuilt from synthesis against the routed lane of run 11 (build/flow_l3/rfd_lane) with a new lane abstract, in build/flow_td/rfd_top, with seven and then eight threads. The scan budgets of the top's constraints were changed before that build. The lane's ECO of run 11 was tried three more times on copies of the routed lane (build/flow_l4/rfd_lane) with eight threads. Figures are the flow's own at SS with the aging derate, OCV and uncertainty unless a sign-off run is named, and are estimates.

2. The lanes' pin access
========================

Every global route of the top since run 10 stopped on DRT-0073 at the lanes' core_clk pins. The lane's abstract is written with ``write_abstract_lef -bloat_occupied_layers``, which covers each occupied layer with the bounding box of all the lane's shapes, not with its outline. The lane's M7 straps end 9 nm past its south edge and 23 nm past its north edge, so every obstruction box reached 9 nm below the south pins. A pin's access point on the south edge is either a via up to M6, which lands inside the M6 obstruction, or an M5 wire leaving to the south. The router ignores an obstruction only where the pin itself covers it, so the 9 nm strip under the pin counted as a short, and no access point remained. The router stops at the first such pin in the master's order, which is core_clk. Disconnecting core_clk made core_rst_n fail, and disconnecting both made out_chroma fail. Every south pin failed alike, and the east pins passed because the boxes end exactly on the east edge.

The experiments of run 11 that removed the master's obstructions or moved its pin in the database had changed nothing, since the master is frozen and ``odb::dbBox_destroy`` leaves its boxes in place. This was found by reading the edited LEF under a new master name and swapping the lanes onto it.

flow/common/views.tcl now cuts every obstruction box back to the outline, 113.4 by 89.64 um, after writing the abstract. The pin layout, the clock layers and the routing settings are unchanged. Pin access on the top's tree database then completed on all 4,602 pins.

3. The top's global route
=========================

The lanes block M1 to M7 over 63% of the die, so the top's own logic routes only in the column and the band. With the platform's 25% of each layer held back, global routing still overflowed after 30 rounds, at the east pins of the west lanes (x 116 to 122 um, y 92 to 120 um) and at the south inputs of the column (x 138 um, y 2 um). Two trials on the tree database held back 10% and 15% and both routed without overflow, in 1.7 and 3.4 minutes. The top now holds back 15% (flow/rfd_top/global_route.tcl), and the flow's own global route ended with no overflow.

Its setup repair took the worst slack from -79.1 ps to -9.3 ps, at scan_out[14]. Hold repair with the 15 ps margin then added ten buffers every three and a half minutes while the worst endpoint stayed at +6.5 ps, and it was stopped after 40 minutes. The margin at global route is now 5 ps, and the stage was run again.

With the 5 ps margin, hold repair added 76 buffers and left +5.0 ps, and the stage ended at 22:29. Detailed routing with eight threads then read 32,037 violations after its first pass, 7,763 after the second, 6,806 after the third, 1,696 after the fourth and 1,201 after the fifth, most of them on M2 and M3 (eolKeepOut, Recheck, Short and Metal Spacing). Each pass took 20 to 30 minutes, and the route had not ended when this record was written.

4. Scan budgets
===============

Five of the sixteen chains begin on a fabric_clk flop. Their scan inputs were budgeted on core_clk, so in the functional mode each path into the first flop was a crossing whose 943 ps bound the input's own budget already filled, at -328 ps after the tree. rfd_top.sdc now follows each scan input through its buffers to the first scan flop and budgets it on that flop's clock, at half its period. Before the chains are stitched an input drives nothing and keeps core_clk. The scan link from the fabric flops into the register flops, through a lockup latch, has a 943 ps bound and no hold check in the functional mode, and only once the chains exist. Its hold is checked in the shift mode.

On the rebuilt top's tree database of run 11 the worst scan-input endpoint then read +21.1 ps on core_clk and +188.4 ps on fabric_clk, and the lockup link +868.7 ps. The early sign-off run on the top's synthesis netlist passed lock, exceptions, constrained and sdc. It had first failed exceptions on the unconditional fabric to register bound, which matched no path before stitching.

5. The lane's ECO
=================

All three attempts of this session moved the same three output buffers back to their pins (scan_out[1] 82.3 um, scan_out[2] 113.3 um, scan_out[3] 33.0 um). Each stopped once with DRT-1231 at chroma_recon/next_low[15]$_DFF_P_/D, a flop that no edit had touched. eco.tcl now destroys that net's wires and routes again, at most three times. The first retry failed to find the pin, since the log keeps the database's escaped name. With the nets of every resized cell and its neighbours rerouted (371 nets), the route ended with 246 violations. With every unchanged cell locked around legalization (13 cells, 12 nets), it ended with 224. Most of them lie between the lane's gated clock nets and the supply rails, on M1 and M2, in nets that the ECO did not destroy. Neither database is used.

Two probes on a copy of the routed lane (build/flow_l5) found the cause. With no buffer moved, no repair and no net destroyed, the ECO's detailed route still read 223 Metal Spacing violations on M1 and M2 after its first pass. The same probe with the non-default rules taken off the 66 clock nets that carry them read 0. The routed clock wires keep the double spacing of their first route, and only the router's check of it in a new session fails. eco.tcl now takes the rules off before routing. The ECO run on that basis moved the same three buffers, rerouted 12 nets and ended its detailed route with 0 violations, then wrote fill, the final report and GDS (build/flow_l4/rfd_lane at 8080de4).

A sign-off run of routing, electrical and slack on it (``signoff run signoff/rfd_lane.toml -D build=build/flow_l4 --only routing,electrical,slack``) passed routing. Electrical still failed, with 13 pins over 75 ps at SS, the worst 79.9 ps inside the luma decoder, and none of them a scan output. Setup failed by 7.5 ps at SS, from rice_chroma's position register to the stream buffer SRAM's address, a path through a typical-only SRAM view, so the figure is an estimate. Hold read +11.6 ps. Before the ECO the lane read +3.6 ps of setup and 16 slew misses up to 192 ps. The ECO's repair judged slew on estimated parasitics, which is why pins within 5 ps of the limit remain. This lane's views were not written, and the top still uses the lane of run 11.

6. Report lines
===============

The tool's lines are given below::

    [ERROR DRT-0073] No access point for lane_slot\[0\].present.lane_unit/core_clk (rfd_lane).   (before)
         RECT  0 -0.009 113.4 89.663 ;                                                           (before)
         RECT  0.000 0.000 113.400 89.640 ;                                                      (after)
    [INFO DRT-0078]   Complete 4602 pins.
    [INFO DRT-0166] Complete pin access.
    Total          3668412        928621           25.31%             0 /  0 /  0           (top, 15%)
       0* | ... |  -79.119 | ... | passthrough/disp_out_data\[157\]$_DFF_P_/D
    final | ... |   -9.286 | ... | scan_out[14]
    intake/core/stage_entry[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 1393.53 1372.47   21.06 (MET)
    PASS  exceptions   3 of 3 items passed, 101 s                                            (top, early)
    eco: 3 buffers moved, 13 cells changed, 12 nets to route again
    [INFO DRT-0199]   Number of violations = 224.                                            (lane ECO, last pass)
    [INFO DRT-0199]   Number of violations = 223.                                            (lane, no edit, pass 1)
    probe: 66 rules cleared
    [INFO DRT-0199]   Number of violations = 0.                                              (lane, no edit, no rules, pass 1)
    fail slew/func/SS: 13 pins over; worst rice_luma/_09188_/B 0.07991 ns (at most 0.075)    (lane after ECO)
    fail setup/func/SS: -0.007514 ns (at least 0), rice_chroma/position[2]$_SDFFE_PP0P_/QN to stream_buffer/memory/memory/addr_in[1]
    PASS  routing      5 of 5 items passed, 318 s

7. Results
==========

The top's figures are given in the following table against run 11.

===================================  =================  =================
Figure                               Run 11 (3a53159)   Run 12
===================================  =================  =================
Pin access at the lanes              DRT-0073           4,602 pins pass
Global route overflow                not reached        0
Detailed route, pass 5               not reached        1,201 violations
Scan inputs after the tree, func     -328.3 ps          +21.1 ps
Fabric to register scan link         -136 ps            +868.7 ps
===================================  =================  =================

8. Failed or not checked
========================

The top's detailed route, GDS, whole sign-off run, flat timing, clock-layer report and scan shift on its final netlist were not reached. The ECO'd lane was judged only on routing, electrical and slack, and it fails the last two. It has no whole run, no views and no scan shift or clock-layer check, so the lane of run 11 stays the lane of record.
