==============================================
Run 10: clock trees, routing and the lane's whole sign-off run
==============================================

1. Runs
=======

The lane of run 09 (commit cea8792, build/flow/rfd_lane) was taken through its clock tree, global and detailed routing, fill and GDS with eight threads. Its views were then written one corner a session from the routed database (``make abstract``), and the sign-off command was run whole on it with ``--record``. The top of run 09 (commit 0ea4647) was taken through its clock tree against the lane views of run 07, with ``TNS_END_PERCENT=10`` to bound the repair's time. A second lane build (build/flow_l3/rfd_lane) was started from the same placement with the fix of section 2, and was still routing when this record was written.

2. Cause and fix
================

The clock input buffers of commit c684017 went in before the tree. The tree builder then found the clock root already buffered and skipped it (CTS-0105), so only the 28 gated nets of the lane got trees. The lane's free flops hung on the root net as repair had buffered it, through chains of up to 14 BUFx24 delay cells, and the stream SRAM's clock arrived 200 ps before its flops'. The lane then needed 6,847 hold buffers at the tree and 351 more at global route, and its worst setup path stayed at the SRAM address (-27 ps after global route). Commit 5ed320a inserts the buffers after the tree. With it the tree builder found 30 clock nets in the lane and 4 at the top, and the second lane build met setup after its tree repair (+1.6 ps) with 348 endpoints repaired.

At the top, the tree and its repair left the fit engine at -105 ps at SS, on the paths from its stage registers in the column to the logic that placement had drawn into the band's west arm. The flow's own crossing bound of 943 ps read -366 ps on scan inputs between clocks, which carry 8,401 hold buffers. Those paths are timed in sign-off only in shift mode, at 10 ns. Global routing of the top then stopped on DRT-0073, since the old lane view's clock pin has no access point beside its supply strap. The top is therefore not routed. It needs the rebuilt lane's views and a new placement.

The scan shift check ran on the placed top with the lane netlist of run 07 and passed all 16 chains. The floorplan check passed utilization over all levels (54.6%) and failed the outline's aspect, 1.470:1 against 1.4:1.

3. Report lines
===============

The tool's lines are given below::

    [WARNING CTS-0105] Net "core_clk" already has clock buffer core_clk_input22247. Skipping...
    [INFO CTS-0008] TritonCTS found 30 clock nets.                                      (after the fix)
    [INFO RSZ-0032] Inserted 6847 hold buffers.                                           (lane tree)
    final |  11 | 1472 | 96 | 9 | 73 | +0.2% | -15.016 | ... | stream_buffer/memory/memory/addr_   (lane tree)
    final |  60 |  998 | 127 | 7 | 105 | +0.2% | -27.117 | ... | stream_buffer/memory/memory/addr_  (lane route)
    Total          1283919        329499           25.66%             0 /  0 /  0              (lane route)
    [INFO RSZ-0032] Inserted 8401 hold buffers.                                           (top tree)
    fit_engine/cross_carry[0][50]$_DFF_P_/D  1469.80 1575.07 -105.27 (VIOLATED)           (top tree, SS)
    [ERROR DRT-0073] No access point for lane_slot\[0\].present.lane_unit/core_clk (rfd_lane).
    PASS  rfd_top scan shift: 16 of 16 chains pass in 1834 cycles, 423 s
    PASS  utilization        54.6% (cells 28824 um2, SRAM 4615 um2, core 61241 um2; band 45-60%)
    FAIL  aspect             1.470:1 (300.024 by 204.120 um), target 1.4:1 within 1.5%

4. Results
==========

The flow's figures are given in the following table. They rest on estimated parasitics and are estimates.

=======================  ==========  ==========  ==========  ==========  =============
Build and stage          WNS, ps     TNS, ps     Hold, ps    Overflow    Hold buffers
=======================  ==========  ==========  ==========  ==========  =============
lane, tree skipped, CTS  -64.4       -783        +8.0 FF     n/a         6,847
lane, global route       -27.1       -31.6       -11.8 (1)   0           351
lane, tree fixed, CTS    +1.6        0           not read    n/a         not read
top, CTS, SS             -366.2      -3,105      +15.0       n/a         8,401
top, CTS, FF             -55.7       -105        +14.7       n/a         8,401
=======================  ==========  ==========  ==========  ==========  =============

(1) The repair's own figure, which counts the 15 ps hold margin.

5. Not checked
==============

The top has no routed database, GDS or sign-off run. Flat timing across the levels needs a routed top and was not run. The lane's whole sign-off run is on the build whose tree was skipped, and its results are in section 6. The lane build with the tree fix was not routed within the session.

6. The lane's whole sign-off run
================================

Detailed routing of the lane ended with no violation after 72 minutes. The flow's final report found both supply nets in one piece. The views were written one corner a session from 6_final, and ``signoff run signoff/rfd_lane.toml --record`` ran whole in 20 minutes at commit efe02ca (build/signoff/rfd_lane). Its verdict was SIGNOFF FAIL with 25 checks passed and three failed. The checks that failed in run 08 and are now passed are grid, lvs, routing, ir and gatesim. The three failures all come from the missing tree of section 2, and stand in signoff/pending.

The results are given in the following table.

===========  ======  ==============================================================
Check        Result  Tool's figure
===========  ======  ==============================================================
grid         PASS    7 of 7 items
lvs          PASS    7 of 7 items, no short
routing      PASS    0 violations, 0 shorts, 0 opens, no net above M7
ir           PASS    0.298% on VDD and 0.315% on VSS at the stream SRAM, against 0.4%
drc          PASS    0 violations, GDS equal to the database
gatesim      PASS    22 of 22 runs
power        PASS    29.27 mW on the sustained workload at TT
slack        FAIL    -14.0 ps at SS, 7 endpoints, all at the stream SRAM's address
clocks       FAIL    port skew 102 ps at SS against 47 ps, clock slew 50.4 ps at TT
electrical   FAIL    129 pins over 75 ps at SS, worst 133 ps
===========  ======  ==============================================================

The clock-layer report on the routed lane failed with 35 of 361 trunk nets leaving M6 and M7, and the scan shift check passed all 4 chains of the final netlist in 1,207 cycles. Both were run by the project's own scripts and are not part of the sign-off command.

The tool's lines are given below::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO PSM-0040] All shapes on net VSS are connected.
    PASS  ir           2 of 2 items passed, 1184 s
    FAIL  slack        35 of 36 items passed, 196 s
            fail setup/func/SS: -0.013978 ns (at least 0), chroma_recon/chroma_residual_ready$_SDFF_PN0_/QN to stream_buffer/memory/memory/addr_in[0]
    FAIL  clocks       5 of 10 items passed, 589 s
            fail port_skew/func/SS/core_clk: 0.10231 ns (at most 0.04715), fit_params_q[42]$_DFF_P_/CLK at 0.4536, mean 0.3512
    FAIL  electrical   7 of 13 items passed, 194 s
            fail slew/func/SS: 129 pins over; worst output371/A 0.1332 ns (at most 0.075)
    SIGNOFF FAIL rfd_lane (not signed off): 25 passed; failed: slack, clocks, electrical
    FAIL  clock-layers   35 of 361 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted
    PASS  rfd_lane scan shift: 4 of 4 chains pass in 1207 cycles, 45 s
