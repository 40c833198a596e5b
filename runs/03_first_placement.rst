==============================================
Run 03: first placement of both levels
==============================================

1. Runs
=======

The lane was placed by ``make place LEVEL=rfd_lane`` and the top by ``make place LEVEL=rfd_top`` at the flow state of commit 55f3e34, the top with the lane's abstract from its placed database. The figures were read from each level's ``3_detailed_place.rpt`` and from ``scripts/check_floorplan.tcl``. Scan flops were not swapped in before placement, so the figures leave out the scan flops' extra delay (about 18 ps a path on ASAP7).

2. Cause and fix
================

The lane misses by 23 ps. Its worst path runs inside ``rfd_rice_luma``, from a window slot through the code-length select into the bit position, which is the decoder's loop. This is within the goal of -47 ps.

The flow's own report of the top, -2,431 ps, does not come from its logic. Both worst paths run into or out of a lane through the lane's timing view: the view gives ``out_data`` a clock-to-output of -2,383 ps at the fast corner and makes ``scan_en`` into the lane a 2.4 ns setup path. The view was written from the placed lane, whose clock net had no tree yet, so its arcs counted about 2.4 ns of clock delay inside the lane. The views now come from the lane's clock-tree database, one corner a session (``make abstract``). The same placed top, timed again in a plain STA session at SS with the grade script and those views (log ``timing_ss_place3b``, a session script that is not part of the flow), gives -76.5 ps and -3,352 ps over 223 endpoints. The fit engine holds 143 of them, with its worst path through about 24 stages of the adder that forms the divisor's triple (981 ps against 904 ps required), and the intake 80, at -35 ps at worst. Every clock-crossing bound and every port path has positive slack.

On the lane the worst path runs 21 stages from the window slots through the prefix detection into ``position[3]`` (916 ps against 893 ps required). The flow's post-placement repair brought the lane to -3.2 ps over 9 endpoints.

The placed lane also left 10,438 supply pins of repair buffers unconnected, which the placed-level check found (``scripts/check_placed.tcl``). Placement now ends with ``global_connect``, and the same check passes on the connected database.

3. Report lines
===============

The tool's lines are given below::

    rfd_lane  wns max -22.96     tns max -1192.79     hold violation count 181
    rfd_top   wns max -2430.50   tns max -840119.00   hold violation count 1354   (placed lane views)
    rfd_top   wns max -76.53     tns max -3351.74                               (clock-tree lane views)
    rfd_top   -2401.11 slack (VIOLATED)  lane_slot[0].present.lane_unit/out_data[34] -> merge input_beat[34], fast
    rfd_top      -8.67 slack (VIOLATED)  disp_in_data[398] -> passthrough/disp_out_data[398]
    check_placed (lane, before the fix)  FAIL supply/pins  10438 supply pins on no net

4. Results
==========

The floorplan figures of both levels are given in the following table.

==================  =============  =============
Figure              rfd_lane       rfd_top
==================  =============  =============
outline, um         113.4 x 89.6   279.7 x 199.8
aspect              1.27:1         1.40:1
utilization         51.6%          52.6%
SLVT share          0.1%           0.5%
placed WNS, ps      -23            -76.5
==================  =============  =============

The top's outline is about 2.1 times the area of the plan's 188 by 134 um, because of the cell count of run 02.

5. Not checked
==============

The top's figure of -76.5 ps comes from a session script, not from the flow's own report, and the flow's report still uses the views it had at placement. No global route was run, so congestion in the central column (R10) is not known. Hold is counted before the clock tree and is not judged.
