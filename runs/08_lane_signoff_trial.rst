==============================================
Run 08: first whole sign-off run of the lane
==============================================

1. Run
======

The routed lane of run 07 (flow of commit a85a8b3) was given its GDS by the flow's ``do-gds`` target, although its final report had stopped on PSM-0069. The sign-off command was then run whole on it, in both modes and at every corner, with ``signoff run signoff/rfd_lane.toml -D build=build/flow_old --out build/signoff_old/rfd_lane`` at commit 7795b2b. The run took 17 minutes. It was a trial run without ``--record``, so its verdict is not the recorded one.

2. Results
==========

The verdict was SIGNOFF FAIL. The checks are given in the following table with the fix that each failure received.

===========  ======  =============================================================  ===========================================
Check        Result  Tool's figure                                                  Fix
===========  ======  =============================================================  ===========================================
grid         FAIL    237 pins and shapes cut off from VSS, all in the south row    south row left empty (place.tcl)
lvs          FAIL    one short of VSS to core_clk, core_rst_n and out_data[29]     pins kept clear of straps (io.tcl)
routing      FAIL    two M5 violations and seven shorts of VSS to south-edge pins  pins kept clear of straps (io.tcl)
ir           FAIL    0.817% on VDD at the stream SRAM against 0.4%, VSS in pieces  denser grid (pdn.tcl)
electrical   FAIL    115.6 ps at the clock root at SS, up to 81.4 ps at FF         clock input buffer, 15% slew margin
slack        FAIL    -6.2 ps at SS in rice_luma, 11 endpoints                      10 ps setup margin in repair
gatesim      FAIL    assertions fired before the resets arrived, 0 of 22          assertions on after the power-up reset
record       ERROR   no row in runs/signoff.csv                                    the recorded run uses ``--record``
drc          PASS    on 36 of the die's 108 windows                                 none
all others   PASS    lock, placement, size, macros, structure, design, crossings,  none
                     equiv, parasitics, corners, bench, coverage, exceptions,
                     constrained, clocks, sdc, power, rtl, mutants, faults
===========  ======  =============================================================  ===========================================

3. Cause and fix
================

The row on the die's south edge has its VSS rail centred on the edge. pdngen removed the vias to that rail (PDN-0195, 2,629 vias between M1 and M2 and 7 stacks a strap between M2 and M5), so the row's cells hung off the grid. The row is now deleted after macro placement, and the grid's lowest rail is the VDD rail at 0.27 um.

The pin placer blocks only the tracks under a supply strap. Pins on the next M5 track at the south edge touched the strap (a 2 nm short with core_rst_n) or stood too close (a spacing miss with out_data[18]), and LVS saw one net of VSS and four signals. io.tcl now excludes a span of 60 nm around each strap that reaches a pin edge, on the layers that carry pins there.

The drop came from the M5 pitch at the cells and from the M7 pitch at the SRAMs. The flow's own analysis of the routed lane, with the SRAMs at the power that the limits give them, read 6.79 mV at the densest cells and 5.56 mV at the stream SRAM with the first grid. Halving the M7 pitch to 5.4 um gave 6.14 and 4.82 mV. M5 straps at 1.08 um over the SRAMs, joined to M6, gave 2.08 mV at the SRAM. M5 at 2.7 um in the core as well gave 3.40 mV at the cells. That grid is the new one. The flow's analysis uses the flow's default activity, which gives 45.5 mW against the 26.8 mW of sign-off's workload, so these figures are comparisons and not the sign-off figure.

The port driver of the limits (BUFx2) drove the clock root 83 um inside the lane (115.6 ps at SS). Each clock pin now drives a BUFx12f placed one micron inside the die. The data-pin slews of 75 to 81 ps at TT and FF lie on nets that repair had left just under 75 ps with its own estimate. Repair now aims 15% inside the limit.

The gate-level runs from all ones and from random starts stopped at 0 ns and 1 ns on assertions of the top's intake and fit engine, before the resets had reached their flops. The bench now switches the design's assertions on at the end of the power-up reset. The gate-level check then passed 22 of 22 runs on the same netlists (``--only gatesim``, build/signoff_old/lane_gatesim).

4. Report lines
===============

The tool's lines are given below::

    FAIL  grid         6 of 7 items passed, 52 s
            fail connected/VSS: 237 pins and shapes are cut off: PHY_EDGE_ROW_0_2_Left_243/VSS, ...
    FAIL  routing      3 of 6 items passed, 978 s
            fail rules/Short/M5: 1 in .../routing/violations.txt: VSS and core_rst_n at 102.840 0.089 um
    FAIL  ir           0 of 2 items passed, 1009 s
            fail drop/VDD: 0.81729 % (at most 0.4), 5.72 mV at stream_buffer/memory/memory (8.36, 78.816)
    FAIL  electrical   7 of 13 items passed, 225 s
            fail slew/func/SS: 44 pins over; worst clkbuf_0_core_clk/A 0.1156 ns (at most 0.075)
    FAIL  slack        35 of 36 items passed, 235 s
            fail setup/func/SS: -0.006246 ns (at least 0), rice_luma/slot[0][36]$_DFFE_PP_/QN to rice_luma/position[21]$_SDFFE_PP0P_/D
    FAIL  gatesim      0 of 22 items passed, 953 s
            fail synth/test=workload: fails from ones: ... rfd_intake_core: credit above the FIFO size
    PASS  gatesim      22 of 22 items passed, 420 s                          (bench fixed)
    figures: power_mw=26.812 setup_slack_ns=-0.006246 hold_slack_ns=0.012567 die_area_um2=10165

5. Not checked
==============

The fixes were judged on the trial lane or by analysis. None of them has yet passed a whole run on a rebuilt lane. The drop figures of section 3 rest on the flow's activity and on the SRAMs' stated power, and the SRAM models are typical only, so every drop figure is an estimate.
