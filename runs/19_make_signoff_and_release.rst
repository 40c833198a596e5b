===============================================================
Run 19: the first whole ``make signoff`` run, and release 1.0
===============================================================

1. Runs
=======

``make signoff SIGNOFF_CORES=8`` ran on commit 29e0e20 from 11:07 to 17:39. The lane's stages and views were kept by their stamps from the chain of run 18. The top's synthesis, floorplan, placement and tree were kept as well, and its route and final stages ran in this run, the route in 2 h 13 min (the detailed route 1 h 53 min at 29.0 GB) and the final stage with its ECO in 2 h 17 min. Sign-off then ran on the lane and on the top with ``--record`` (build/signoff/rfd_lane, build/signoff/rfd_top), followed by the project's own checks. The .inputs file of every stage of both levels matches the content of commit 29e0e20.

Release runs (``signoff run --release``) followed at both levels (build/signoff/rfd_lane_release, build/signoff/rfd_top_release). The lane's ran in the checkout of 29e0e20 once the lane's figures had been recorded, before they were committed, and the top's ran on commit bedb976, which commits those figures, the new pending rows and the crossing entry of section 4. Neither change is read by the lane's run. A lane release run before the record failed only its record check. ``make handoff -j2`` built the hand-off views from the same databases.

A lane with the scan-output budget of section 3 was built in a second checkout on commit cb067ca (eight threads, nice 15), and its views were written. A top on it reached its detailed route, where it was stopped by the kernel for memory (its processes carried an OOM score of 1000, so that the runs above were spared). Once the release runs had ended, the release build's level folders were set aside and these two took their place under build/flow. The lane's stamps and the top's up to its tree match the lane change as committed, so the next ``make signoff`` starts at the top's route.

2. The top's route and ECO
==========================

The global route had no overflow. Its repair left setup at -27.4 ps, with two endpoints missing at SS, ``scan_out[14]`` (-34.5 ps) and ``scan_out[6]`` (-30.2 ps). The detailed route went from 28,060 violations after the first pass to none. The ECO's first slew round found 271 misses on the estimate and inserted 432 buffers in 222 nets, and the trunk guides moved 50 runs beside a strap. Its second round found 4 misses on the extraction and inserted 4 buffers. Both incremental routes ended with no violation. The swaps read -75.1 ps before and -63.5 ps after 84 swaps, and hold +1.6 ps, in the flow's view. The two scan outputs were the only setup misses left.

3. Scan outputs of the east lanes
=================================

Chain 6 and chain 14 end in lane 1 and lane 3, on the east side, and leave the block on the west edge. Lane 3's ``scan_out[2]`` is driven by the chain's last flop ``rice_chroma/slot[0][54]``, which also drives its decoder's logic. In the lane of run 18 the port hung off that flop's functional buffers, with fanouts of 9 and 7, and then five repeaters, 331 ps from the flop's clock pin to the port. The lane met its own budget with 7.3 ps to spare, since it leaves 60% of the period outside. At the top the wire from the lane's pin to the west edge is about 200 um long and took 155 ps on the routed top, where 10% of the period is left once the lane has used its 40%.

The lane's constraints now leave 70% of the period outside for the scan outputs, and the lane's sign-off configuration asks at least 0.660 ns of output delay on them. The lane built with that budget ends chain 2 on a buffer of its own. Its scan output comes 556.5 ps after the clock edge at SS on its routed database, against 674.4 ps on the lane of run 18, and its setup and hold after the ECO read +3.6 ps and +6.0 ps in the flow's view, against +0.7 ps and +7.6 ps. The top on it read +10.3 ps of setup at global route with no overflow, where the top of this run read -27.4 ps. It has not been routed.

The lane's synthesis now hashes only the RTL files that designs/rfd_lane.json lists, since the same file holds the bench list.

4. Sign-off
===========

The lane passed every check in the ``make signoff`` run (SIGNOFF PASS) and in its release run. Setup is +0.7 ps at SS and hold +7.6 ps at FF, slew 70.7 ps at most, clock slew 22.6 ps, port skew 13.8 ps, and drop 0.32% of VSS.

The top failed three checks in the ``make signoff`` run. Slack fails on the two scan outputs of section 3, -60.5 ps at ``scan_out[14]`` and -54.8 ps at ``scan_out[6]``. Every other setup path passes, the worst by 0.03 ps from ``disp_in_data[185]`` into the pass-through stage, and hold passes by 7.7 ps at FF. Electrical passes every item and fails only because its pending row of run 18 matched nothing, so the row is removed. Crossings failed on its entry for the freed counts, which named the register ``intake.core.freed_records``. That synthesis had shared the count's top bit between the binary and the Gray register, and this one does not, so no crossing starts from it. The entry now takes each count's registers by pattern, and crossings passes alone on the same databases (so_cross19). Routing, drc, lvs, clocks (clock slew 27.6 ps, port skew 10.3 ps), ir (1.10% VDD, 1.44% VSS), power (158.8 mW at TT), equiv, gatesim, bench, coverage, mutants and the levels check pass.

The lane's release run passed every check with the release bars (SIGNOFF PASS, 29 passed, record included). The top's release run failed on slack alone, at the same two scan outputs (SIGNOFF FAIL, 30 passed). Crossings passes there with the entry by pattern, and the record check passes against the figures that ``make signoff`` recorded. Release 1.0 is therefore not signed off, and it is named by commit bedb976.

5. Own checks
=============

The four-state reset check passes in every order of the three resets. The scan shift passes the lane's 4 chains in 1,224 cycles and the top's 16 chains with the lanes' routed netlists in 1,851 cycles, each of 1,754 or 1,755 flops. The scan-path check passes on the routed top, with 10,037 scan enable pins following ``scan_en``. The floorplan check passes at both levels, with 52.1% utilization over all levels and 0.4% SLVT cells. Flat timing across the levels passes 5 of its 6 runs. The functional run at SS fails on the same two scan outputs, -56.5 ps at ``scan_out[14]`` and -51.2 ps at ``scan_out[6]``, and every other endpoint passes. Hold is +7.6 ps at FF in the functional mode, and +7.7 ps in the shift mode, with the lanes' own paths at +7.6 ps.

The clock-layer check fails at both levels. The lane is the one of run 18, with 11 of 150 trunk nets leaving M6 and M7 beyond pin access, 7.1 um in all. The top has 28 of 242 trunk nets beyond pin access, 13.3 um in all, the longest 1.92 um. The top of run 18 had 12 of 146 and 10.2 um, with runs of up to 3.8 um. The clustered tree has more trunk nets, and where this top's short runs lie was not listed.

6. Hand-off views
=================

``make handoff -j2`` wrote every view. The GDS holds the lane's layout placed four times. The Liberty check passes at FF, with 4,368 arcs within the tolerances and the worst clock-to-output 8.86 ps early. At SS aged it fails on six scan-output arcs, which read 10.1 to 11.5 ps earlier than flat timing, against a tolerance of 10 ps. The lanes' views take the transition at their clock pin as ideal, and the top's clustered tree gives about 26 ps there at SS, where the development databases gave 23 to 32 ps and a difference of 7.5 ps at most. The check keeps its tolerance, and the arcs stand as a listed miss.

7. Report lines
===============

The tool's lines are given below::

    [INFO DRT-0199]   Number of violations = 28060.                            (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:53:15[h:]min:sec. ... Peak memory: 28988308KB.
    [INFO RSZ-0034] Found 271 slew violations. / Inserted 432 buffers in 222 nets.    (ECO round 1)
    clock guides: 242 trunk nets redrawn, 0 runs moved up to M6 and M7, 50 runs moved beside a strap
    [INFO RSZ-0034] Found 4 slew violations. / Inserted 4 buffers in 4 nets.         (ECO round 2)
    eco: setup -75.1 ps, hold 1.6 ps before swaps / round 1 swapped 84 cells, setup -63.5 ps
    scan_out[14] (output)                1055.28 1118.82  -63.54 (VIOLATED)          (flow's final view)
    lane_slot[3].present.lane_unit/scan_out[2] (rfd_lane)   662.6  963.8 / scan_out[14] 1118.8
    scan_out[2] (output)   681.72  674.45    7.27 (MET)                              (lane of run 18)
    scan_out[2] (output)   583.70  556.52   27.18 (MET)                              (lane of cb067ca)
    SIGNOFF PASS rfd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
    fail output_setup/func/SS: -0.060539 ns (at least 0), lane_slot[3].present.lane_unit/scan_out[2] to scan_out[14]; 2 of 742 endpoints miss, by 0.1153 ns in all
    fail pending/*: nothing fails under the pending row rfd_top:electrical: remove the row
    fail synchroniser/intake.core.freed_beats_code: intake.core.freed_records: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL rfd_top (not signed off): 27 passed; failed: crossings, slack, electrical; not applicable: frozen, antenna, rebuilt, record
    PASS  crossings    18 of 18 items passed                                      (so_cross19)
    PASS  rfd_top scan shift: 16 of 16 chains pass in 1851 cycles, 557 s
    FAIL  clock-layers   28 of 242 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted
    FAIL  liberty/slow     6 arcs beyond the tolerance, 0 on one side only; worst setup +0.00 ps, hold +0.00 ps, clock-to-output -11.48 ps
    PASS  liberty/fast     4368 arcs within the tolerance; worst setup +0.00 ps, hold +0.00 ps, clock-to-output -8.86 ps
    SIGNOFF PASS rfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals   (lane release)
    SIGNOFF FAIL rfd_top (not signed off): 30 passed; failed: slack; not applicable: frozen, antenna, rebuilt   (top release)
    Out of memory: Killed process 5153 (openroad.bin) ... oom_score_adj:1000      (second top's detailed route)
    finished func slow: FAIL  flat/func/slow       setup slack -56.5 ps; setup -56.5 ps (TNS -107.7), hold 24.1 ps (TNS 0.0), lane hold 24.1 ps
    finished func fast: PASS  flat/func/fast       setup 159.4 ps (TNS 0.0), hold 7.6 ps (TNS 0.0), lane hold 7.6 ps
    PASS  flat/shift/fast      setup 4576.3 ps (TNS 0.0), hold 7.7 ps (TNS 0.0), lane hold 9.0 ps
    FAIL  flat                 1 of 6 runs fail: func/slow

8. Results
==========

The figures before and after are given in the following table.

================================  ==========================  ==========================
Item                              Before                      After
================================  ==========================  ==========================
Whole ``make signoff`` run        none completed              lane PASS, top FAIL on 2
                                                              scan outputs
Top setup at SS, sign-off         +13.3 ps (flow_th, run 16)  -60.5 ps at 2 scan outputs,
                                                              +0.03 ps elsewhere
Top hold at FF, sign-off          +5.2 ps (flow_th)           +7.7 ps
Top slew at SS, sign-off          7 pins, 79.9 ps (flow_ti,   0 pins, 71.25 ps worst
                                  before ECO)
Top clock slew, port skew         37.6, 10.6 ps (flow_ti)     27.6, 10.3 ps
Top routing                       0 violations (flow_ti)      0 violations, drc pass
Top trunk nets below M6           12 of 146, 10.2 um          28 of 242, 13.3 um
                                  (flow_ti, before ECO)
Lane scan output, chain 2         674.4 ps after the clock    556.5 ps (lane of cb067ca)
                                  (run 18)
Lane setup, hold (flow's view)    +0.7, +7.6 ps (run 18)      +3.6, +6.0 ps (lane of
                                                              cb067ca)
Hand-off Liberty at SS aged       pass (development)          6 scan-output arcs over
                                                              10 ps, worst 11.5 ps
================================  ==========================  ==========================

9. Not done or not met
======================

- The top misses setup at two scan outputs. The fix is in the lane's constraints, and the lane built with it has not yet been used under a top through sign-off.
- The clock-layer check fails at both levels, and the runs of this top's 28 nets were not classified by location.
- The hand-off Liberty misses its own check at SS aged on six scan-output arcs. Writing the lanes' views with the clock pin's transition that the top's tree gives is the next step, and was not tried.
- The top's bench took 41.8 s and the lane's 40.4 s in this run, beside other runs on the machine, over the 40 s that sign-off notes. Alone they took 37.6 s and 38.9 s (run 17).
- The second top's detailed route was stopped for memory, so its setup is known only at global route.
