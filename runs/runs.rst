==============================================
Run table
==============================================

Each run that decided something is listed in the following table. Timing is the flow's own report at its slow corner with the grade script (SS, 5% OCV and the 7% aging derate), ideal clocks and placement parasitics. Hold is the count of violating endpoints before the clock tree. Overflow and DRC are not measured before global routing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 12 12 9 7 16

   * - Run
     - Stage
     - WNS, ps
     - TNS, ps
     - Hold
     - Overflow
     - DRC
     - Cell area, um2
   * - so_top_bench (d66127e)
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - so_top_bench2 (11abf00)
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rfd_lane synthesis (32400dc)
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 3,851
   * - rfd_top synthesis (d66127e)
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 6,986
   * - rfd_lane placement (55f3e34)
     - detailed placement
     - -23
     - -1,193
     - 181
     - not run
     - not run
     - 4,184
   * - rfd_top placement (55f3e34)
     - detailed placement
     - -76.5 (-2,431 with placed lane views)
     - -3,352
     - 1,354
     - not run
     - not run
     - 24,793 over all levels

The records are these.

- runs/01_bench_worst_compression.rst: the worst-compression set and the intake's rate.
- runs/02_synthesis_count.rst: the first cell count against the plan, and the choice of ``LANES``.
- runs/03_first_placement.rst: the first placement of both levels.
