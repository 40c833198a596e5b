======================================================================
Run 23: clock pins within 45 ps at every corner
======================================================================

1. Runs
=======

The build folder was empty at the start of this record, so both levels were built again from synthesis. The lane's stages through global and detailed routing ran from 07:38 to 09:08 on commit b9df76f, whose flow for those stages is that of commit 7f4488f, and its final stage and views followed with ``make lane NUM_CORES=8`` on commit 7f4488f until 09:44. ``make signoff SIGNOFF_CORES=8`` then ran on commit 7f4488f from 09:46 to 13:47. It kept every stage of the lane by its stamps, ran the lane's sign-off and own checks beside the top's stages, and built the top from synthesis.

The top's stages ran in the same ``make signoff``, from synthesis at 09:46 to the final stage at 13:04, with detailed routing from 10:31 to 11:42 and the three ECO steps from 11:42 to 12:58. Its sign-off, its own checks and the clock slew check followed. ``make signoff`` ended with status 1, since the own clock-layer check fails at both levels as it did in run 22.

``make handoff -j2`` then wrote the hand-off files from the same final databases on commit 7f4488f in 18 minutes, and the layout picture of the README was drawn again from the final top. CI ran on a clean clone of commit 7f4488f with an empty HOME and passed in 17.5 minutes.

2. Clock pins over the limit
============================

The grade holds every net of a clock path to 45 ps of transition at every corner, and data nets to 75 ps. The SDC states both, the clock limit as ``set_max_transition -clock_path 45 [all_clocks]``. Three things let clock pins pass over it unseen.

- The resizer's slew repair leaves clock nets alone, and the tree builder characterizes its buffers for its own target, on the placement estimate.
- OpenSTA holds clock pins to the design's 75 ps. On a test netlist with one BUFx2 clocking 48 flops, ``report_check_types -max_slew`` gave each flop's clock pin a limit of 75.00 ps with the clock-path limit set.
- The sign-off's clock check reads the slew at the registers' clock pins at TT alone (25.4 ps on the lane of run 21, 40.0 ps on the top of run 22). The clock buffers' inputs, the clock gates' outputs and the SRAMs' clock pins are not among them, and neither are SS and FF.

On the lane, three kinds of net were over or near the limit on the placement estimate of the tree's database.

- Both SRAMs hung on one leaf net, ``clknet_leaf_0_core_clk``, from a BUFx24 at y = 65.7 um to the clock pins of ``luma_buffer/memory`` at y = 41.7 um and ``stream_buffer/memory/memory`` at y = 89.4 um. Each pin takes 25 fF, and the net read 60.1 ps.
- Each gated clock of the lane comes from an ICGx1 that drives the BUFx24 root of its own tree. Nineteen of these gate outputs read between 41 and 44.2 ps.
- The roots of the output packer's luma and chroma trees, BUFx24 cells, each drove sixteen BUFx24 branch buffers over a box of 36 by 8 um, with 27 to 36 fF of input pins on 11 fF of wire, and read 46.4 and 44.0 ps. The branch buffers themselves drove their nets at about 15.5 ps.

3. Repair
=========

flow/common/clock_slew.tcl repairs clock nets in both ECO rounds, to 42.75 ps, 5% under the limit. A pin is on the clock network when a clock reaches it as a clock (its ``clocks`` property), which takes in the gates' outputs, the buffers' inputs and the macros' clock pins. Each slow net, worst first, gets the first of these steps that mends it.

- Its driver grows one drive strength of its own function and flavour at a time. The platform bars clock gates from the resizer, so a gate grows by name, ICGx1 to ICGx2 and on.
- The buffers that it drives take the weakest twin that keeps their own nets within 85% of the target. The driver then speeds up as each load slows down, so the sinks' clock arrival moves little.
- On the placement estimate alone, a buffer far from the centre of its loads moves there, a buffer with one load moves beside it, and any other buffer net is split in two halves with a copy of its driver fed from the same net, so that every sink keeps its depth in the tree. Each half then takes the weakest twin that drives it within 90% of the target. Clock gates are not split.

A step is kept only if it takes the net's worst pin down by 1 ps or more and leaves the hold of register-launched paths at 6 ps or more, or where it began if lower. Port paths are left out of that guard, since their budgets count from the registers' mean clock arrival, which the session's SDC holds as a number from before the change. The 6 ps is the margin that flat timing at the top has taken from a lane's hold before.

On the placement estimate a resized or moved cell's nets lose their parasitics until the resizer's next repair, and a first version of the script read such nets as ideal. The luma root then seemed mended with no change at all (0.00 fF of wire in ``report_net``). The script now estimates each changed cell's nets again at once (``est::estimate_parasitic_net``). An extraction keeps its wires through a swap. A split on an extraction would leave its new nets without parasitics until the next one, so the second round only sizes.

The swap round on the final extraction takes a clock driver that still has a pin within the margin one threshold step faster, and takes the swap back if setup or hold falls under where it began.

4. The lane
===========

The first round found six nets at or over 42.75 ps on the routed lane's placement estimate and mended them all. It grew three clock gates of the chroma queue to ICGx2 (44.2 to 24.9 ps), gave the sixteen branch buffers of each packer root BUFx3 (46.4 to 25.4 ps and 44.0 to 21.9 ps), and split the SRAMs' leaf net, one SRAM to each BUFx24 copy (60.1 to 35.3 ps). Register-launched hold on the estimate fell from 14.7 to 9.0 ps on the tree's database in a trial, mostly from the SRAMs' earlier clock. The second round, on the first round's extraction, grew one more gate (``lane_out/fifo_slot[2]``, 43.0 to 24.2 ps). The swap round found no clock net at or over 42.75 ps.

The swap round also found the setup that the common rounds always leave, -36.4 ps before its 289 swaps and +2.8 ps after, as in run 21 (285 swaps, +3.6 ps).

The lane passes its sign-off (SIGNOFF PASS, 28 passed), with setup +3.4 ps at SS and hold +10.8 ps at FF in the functional mode, and the clock check reads 26.0 ps at TT. The new own check reads every one of the lane's 6,093 clock pins within 45 ps in both modes at every corner. The worst is the input of the root buffer on the gated clock of the output FIFO's slot 3 (``clkbuf_0_lane_out/fifo_slot[3].entry_clock/A``) at 42.64 ps at SS, and 35.7 and 35.2 ps at TT and FF. The other own checks give what they gave in run 21: reset in every order, 4 chains in 1,224 cycles, 56.9% utilization, 3.0% SLVT, and the clock-layer check fails with 12 of 150 trunk nets.

5. The own check
================

scripts/check_clock_slew.tcl reads a level's netlist and extraction from its sign-off run, or from the flow's final stage if there is none, with the flow's Liberty lists and the level's SDC in each mode and at each corner, one session each. It reads the limit from the grade script and fails if it finds none. Every pin that a clock reaches as a clock is held to it. It fails on a missing file, an unread corner or a level with no clock pin.

Its bad case, tests/cases/own_checks/clock_slew_weak.v, clocks 48 flops from one BUFx2. The check fails it in all six runs, with 49 of 50 clock pins over and a flop's clock pin worst (131.5 ps at SS, 90.5 at TT, 70.7 at FF). CI and scripts/test_own_checks.sh both run the case and need those lines.

6. The top
==========

The first round found one net at or over 42.75 ps on the routed top's placement estimate, ``clknet_6_4_0_core_clk_regs`` at 45.4 ps, and gave its ten BUFx24 loads weaker twins (24.0 ps). The second round, on the first round's extraction, found six more between 42.8 and 46.1 ps, which the estimate had put under the target. Each is a branch net of core_clk_regs or a leaf driver net of fabric_clk whose loads are BUFx24 buffers. Weaker twins for their 77 loads took them to 21.2 to 29.0 ps. No net was split, since the second round only sizes. The swap round found no clock net at or over 42.75 ps, and took setup from -17.3 to +5.7 ps with 17 swaps.

The top passes its sign-off (SIGNOFF PASS, 30 passed), with setup +3.8 ps at SS from ``disp_in_data[16]`` into the pass-through stage, the scan outputs at +13.8 ps and hold +8.9 ps at FF. The sign-off's clock check reads 31.0 ps at TT. The own check reads all 12,422 clock pins of the top within 45 ps in both modes at every corner, with the lanes as their Liberty cells. The worst is the input of ``clkbuf_leaf_288_fabric_clk`` at 41.76 ps at SS, and ``clkbuf_leaf_45_fabric_clk`` at 36.99 and 36.94 ps at TT and FF. The lanes' clock pins read 25.3 to 31.2 ps at SS. Flat timing across the levels passes at every corner in both modes, with setup +3.4 ps at SS and hold +8.9 ps at FF. Scan shifts through all 16 chains in 1,852 cycles, the SLVT share is 2.1% over all levels, and the clock-layer check fails with 23 of 245 trunk nets and 9.2 um.

The top's mean core_clk arrival at SS rose from 561.1 to 587.7 ps, and the skew among its own registers from 83.1 to 98.6 ps. Weaker branch and leaf buffers add delay under the nets that they mend. The top was also placed and routed anew on the lane's new views, so the change is not the repair's alone. The port skew, which the budgets rest on, fell from 10.1 to 9.5 ps.

7. Hand-off
===========

The hand-off views pass their check against flat timing at both corners, 4,380 arcs each. The worst clock-to-output is 3.04 ps early at ``scan_out[7]`` at SS aged and 2.73 ps early at ``disp_out_data[284]`` at FF, against 5 ps. The views' core_clk insertion range grew from 464.6 to 628.8 ps to 488.1 to 658.3 ps at SS aged. The lane's own insertion stays at 237.8 ps least and moves from 299.7 to 296.8 ps greatest at SS unaged. The integration notes carry the figures of this run.

8. Report lines
===============

The tool's lines are given below::

    clock slew: 16 loads of clknet_0_lane_out\/luma_clock take weaker twins, from 46.40 to 25.40 ps
    clock slew: clknet_leaf_0_core_clk split, 1 loads to clkbuf_leaf_0_core_clk_clock_slew, from 60.05 to 35.26 ps
    clock slew: 35 cells sized, 1 nets split or moved                                          (lane, first round)
    clock slew: lane_out/fifo_slot\[2\].entry_gate/gate ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_R, lane_out/fifo_slot\[2\].entry_clock from 42.96 to 24.15 ps
    eco: clock round 1, 0 nets at or over 42.75 ps                                             (lane, swap round)
    SIGNOFF PASS rfd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
    PASS  clock-slew/rfd_lane/func/slow      6093 clock pins within 45 ps, worst clkbuf_0_lane_out/fifo_slot[3].entry_clock/A 42.64 ps
    PASS  clock-slew/rfd_lane                6 runs pass
    FAIL  clock-slew/rfd_lane/func/slow    49 of 50 clock pins over 45 ps, worst flop_0/CLK 131.51 ps   (bad case)
    clock slew: 10 loads of clknet_6_4_0_core_clk_regs take weaker twins, from 45.37 to 23.99 ps   (top, first round)
    clock slew: 13 loads of clknet_6_40_0_core_clk_regs take weaker twins, from 46.08 to 24.03 ps  (top, second round)
    clock slew: 77 cells sized, 0 nets split or moved                                               (top, second round)
    eco: clock round 1, 0 nets at or over 42.75 ps                                                  (top, swap round)
    SIGNOFF PASS rfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  clock-slew/rfd_top/func/slow       12422 clock pins within 45 ps, worst clkbuf_leaf_288_fabric_clk/A 41.76 ps
    PASS  clock-slew/rfd_top                 6 runs pass
    PASS  flat                 6 of 6 runs pass
    FAIL  clock-layers   23 of 245 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted
    PASS  liberty/slow     4380 arcs within the tolerance; worst setup -0.00 ps, hold +0.00 ps, clock-to-output -3.04 ps, insertion +0.00 ps

9. Results
==========

The figures before and after are given in the following table. The figures before are those of runs 21 and 22, and the clock-path figures before are those that the grade's limit was found over at commit b9df76f.

======================================  ==========================  ==========================
Figure                                  Before                      After, run 23
======================================  ==========================  ==========================
Lane clock pins over 45 ps at SS        21                          0 of 6,093
Lane worst clock pin, SS / TT / FF      63.4 / 57.4 / 54.5 ps       42.6 / 35.7 / 35.2 ps
Top clock pins over 45 ps at SS         29                          0 of 12,422
Top worst clock pin, SS / TT / FF       52.3 / 48.4 / 49.0 ps       41.8 / 37.0 / 36.9 ps
Sign-off clock check at TT, lane, top   25.4 ps, 40.0 ps            26.0 ps, 31.0 ps
Lane setup at SS, hold at FF            +3.6 ps, +10.8 ps           +3.4 ps, +10.8 ps
Top setup at SS, hold at FF             +3.9 ps, +8.0 ps            +3.8 ps, +8.9 ps
Flat timing setup at SS, hold at FF     +3.6 ps, +8.0 ps            +3.4 ps, +8.9 ps
Top slew, data and clock, at SS         71.2 ps                     72.0 ps
Top port skew at SS                     10.1 ps                     9.5 ps
Lane clock trunks below M6              12 of 150, 11.4 um          12 of 150, 8.6 um
Top clock trunks below M6               25 of 242, 10.9 um          23 of 245, 9.2 um
Lane and top power at TT (estimate)     27.23 mW, 158.7 mW          26.99 mW, 156.9 mW
Top drop VDD, VSS (estimate)            1.09%, 1.44%                1.11%, 1.43%
Hand-off clock-to-output, worst at SS   -3.11 ps                    -3.04 ps
======================================  ==========================  ==========================

10. Not done or not met
=======================

The following were not done or not met.

- The clock-layer check fails at both levels, as before (signoff/pending).
- The first round of the top mended one net on the placement estimate, and the extraction then showed six more. The second round could size all six. A net that only an extraction shows and that no weaker load or stronger driver mends would stay over, since nets are split on the estimate alone.
- A repair step is kept only while register-launched hold stays at 6 ps or more. No net was left over by that guard in this run, and the guard's floor has not been set from a measured need at the lane's boundary.
- The clock pins' figures at the SRAMs rest on the typical pin capacitance of the SRAM views and are estimates.
- The own check reads a clock pin with no driver as 0 ps, as OpenSTA gives it on a test netlist. The sign-off's routing and lvs checks find no open net at either level.
- The release runs (``signoff run --release``) were not run on the layouts of this run, and no release was named.
- The twin search now lives in flow/common/clock_slew.tcl alone. The top's ECO still moves trunk runs off straps in a pass of its own beside flow/common/clock_guides.tcl, with its own strap keep-outs and slow-pin search (run 22).
