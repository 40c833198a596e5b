==============================================
Run 05: CI from a clean checkout
==============================================

1. Runs
=======

``.ci/run`` was run on fresh clones of the repository with an empty HOME, at commits 55f3e34, 6647776, b876bf5 and e1e5b88. The early checks were first run by hand on the placed lane (``signoff_early_lane``) before the lane's configuration had port budgets.

2. Cause and fix
================

The first early run of the lane failed its sdc check, because the lane's configuration gave no ``[[timing.port]]`` entry for its ports. The lane's budgets are the project's own, since the lane boundary is registered on both sides, and the configuration now gives 0.565 ns outside in func and 60% in shift.

The first CI run stopped in the lane's floorplan with ``No rule to make target 2_1_floorplan.sdc``. ORFS's makefile was run under ``make -j2`` and lost a dependency. The flow now runs serially in one make while the sign-off function checks run in a second one beside it. The second run also built the lane's clock tree for its timing views, and was stopped after the tree's timing repair had run for over ten minutes. CI now writes the views from the placed lane. Those views serve the early check, which judges no slack.

The placed-level check found 10,438 supply pins of repair buffers on no net before placement ended with ``global_connect``. In CI its bad case, a placed lane with one supply pin disconnected, fails as it must.

3. Report lines
===============

The tool's lines of the passing run are given below::

    PASS  bench        14 of 14 items passed, 52 s        (lane)
    PASS  mutants      2 of 2 items passed, 148 s         (lane)
    PASS  bench        16 of 16 items passed, 48 s        (top)
    PASS  mutants      2 of 2 items passed, 335 s         (top)
    PASS  sdc          22 of 22 items passed, 39 s        (lane, early)
    PASS  sdc          24 of 24 items passed, 38 s        (top, early)
    FAIL  supply/pins  1 supply pins on no net _179_/VDD  (bad case, expected)
    CI PASS
    real  17m3.918s

4. Results
==========

The CI runs are given in the following table.

=========  ==========================================  ===========
Commit     Outcome                                     Time
=========  ==========================================  ===========
55f3e34    stopped in the lane floorplan under -j2     4 min
6647776    stopped by hand in the lane's tree repair   20 min
b876bf5    CI PASS                                     17 min
e1e5b88    CI PASS, after the Rice package change      16 min
=========  ==========================================  ===========

5. Not checked
==============

In a clone outside the project's home the lock check reads N/A, because the locked limits are not beside it. The four-state reset check is not in CI, since it cannot compile the fit engine.
