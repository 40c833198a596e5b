==================================================================
Run 20: ``make signoff`` with the lane's scan-output budget
==================================================================

1. Runs
=======

``make signoff SIGNOFF_CORES=8`` ran three times in this record, each started again after a change to the top's ECO. The lane's stages and views were kept by their stamps throughout, as the lane of commit cb067ca with its scan-output budget (run 19).

- On commit e5bec04 from 18:57. The top's synthesis, floorplan, placement and tree were kept, and its route ran, the global route in 26 min and the detailed route in 1 h 45 min at 29.6 GB, from 28,379 violations after the first pass to none. The lane's sign-off and own checks ran beside it. The top's ECO stopped twice on pins without access point (section 3), and the run was stopped by hand in the third attempt at 22:05.
- On commit 74b692b from 22:09, with the route kept. The ECO moved the two cells aside and routed again, and that route kept 1,823 violations to its last iteration. The ECO then failed its placement check, since the moved cells overlapped fillers, and the run was stopped at 23:30.
- On commit f45e61b from 23:34, with the route kept. The lane's sign-off and own checks ran a third time beside the top's final stage, now with the bench of section 8, and passed again. The ECO's first route stopped on one of the two pins, and the route started again held 1,865 violations from its first tenth, so the run was stopped by hand at 00:20.

``make top NUM_CORES=8``, which builds the same stages as ``make signoff``, then ran on commit 263768e from 00:24 with the route kept, to try the third form of the fix (section 3). Both listed cells moved one site before the route, which had no pin-access stop. It read 2,523 violations after its first pass and 288 after its second, against 2,483 and 278 in the ECO of run 19, which then reached none. The run was stopped by hand at the end of the session at 01:30, in its third pass of that route, so the top's final stage is not kept and runs again in the next ``make signoff``.

The target now runs the lane's sign-off and own checks on four side cores while the top is built, since they read only the lane's finished results. Those processes carry an OOM score of 1000, so that the top's detailed route keeps its memory if the host runs short. The top's sign-off follows, because its levels check reads the lane's report, and the top's own checks run beside it. The sequence of run 19 took 6 h 32 min. A start on commit e5bec04 before the first of the three was stopped by hand in the top's global route after 4 min, to bring in that change.

The lane's release run (``signoff run --release``) ran on commit 4953837, which commits the lane's recorded figures, beside the top's detailed route. It passed with the release bars (SIGNOFF PASS, 29 passed). No release run of the top was made.

2. Sign-off of the lane
=======================

The lane passed every check in each ``make signoff`` run (SIGNOFF PASS, 28 passed) and in its release run. Setup is +3.6 ps at SS and hold +10.8 ps at FF, against +0.7 ps and +7.6 ps in run 19. The slew reaches 70.1 ps at SS, the clock slew 25.4 ps and the port skew 14.4 ps, and the drop is 0.32% (an estimate). The sdc and slack checks hold the scan outputs' new output budget of at least 0.660 ns. The recorded figures of the three runs are the same, the third with the fixed bench. The bench's twelve runs took 36.9 s together beside the top's ECO.

3. The top's ECO and pin access
===============================

The first ECO round repaired 289 slew misses on the estimate with 460 buffers in 243 nets, and the trunk guides moved 39 runs beside a strap. Its detailed route stopped near the end of its first pass with ``[ERROR DRT-1231] Pin fit_engine/divide_divisor\[7\]\[22\]$_DFF_P_/SI does not have access point``, and with the same error on the SE pin of ``merge/lane_buffer[3].present.input_beat[38]``. The ECO's retry then took the wires off the net of the last pin named and routed again, and the second attempt stopped on the same SI pin. The retry was written for a net left open. A pin without access is blocked by the cells beside it, so routing its net again cannot help.

The first fix (commit 74b692b) wrapped the detailed route of the top's ECO in flow/rfd_top/eco_pin_access.tcl. When a route stopped on such pins, it moved each pin's cell one site along its row, took the wires off the cell's nets and routed again. The second route had no pin-access stop, but it began with 4,347 violations against 2,483 in the ECO of run 19, and held 1,823 from its 27th iteration to its 64th, most of them shorts and end-of-line spacing on M2 and M3 among the ECO's new nets. The stopped route had left the wires that it drew, so the second route started from a half-routed block. The cells had also been moved outside the placer, whose filler placement then overlapped them, and the placement check stopped the ECO.

The second fix (commit f45e61b) moved the two cells, listed in flow/rfd_top/eco_pin_access.txt, before the first round's legalization, so that one detailed route would find their pins free. Before legalization the slew repair's new buffers still stand where they were inserted, and the merge flop found no free place within 20 cell widths of its row, so it stayed. The route stopped on its SE pin. The fallback moved it through the legalizer and took the wires off every net that had none before the route, and the route that followed held 1,865 violations from its first tenth. The stopped route had therefore also left wires on nets that it had not been asked to route, and a route started again after such a stop cannot be trusted.

The third fix (commit 263768e) moves the listed cells through the legalizer, with every other cell locked, just before the first round's one detailed route, when the placement is legal, and takes the wires off their nets. A route that still stops on a pin without access point ends the ECO and names the cells to add to the list, and no route is started again. On the route's database both listed cells moved one site, and filler placement and the placement check then passed. The lane's ECO is unchanged, so that its stamps hold, and its route of run 19 had no such stop.

4. Sign-off of the top
======================

The top built on the new lane has not been through sign-off in this record. Its global route read +10.3 ps of setup after repair with no overflow, where the top of run 19 read -27.4 ps, and its detailed route ended with no violation. The top's figures of release 1.0 (run 19) stand until a top on this lane is signed off, and its pending row for the two scan outputs stays.

5. Own checks
=============

The lane's own checks ran beside the top's stages in each run. The four-state reset check passes in every order of the three resets, the scan shift passes the lane's 4 chains in 1,224 cycles, and the floorplan check passes the lane with 56.9% utilization and 0.6% SLVT cells. The top's own checks did not run on a final database in this record.

The lane's clock-layer check fails with 12 of 150 trunk nets beyond pin access, 11.4 um in all. The report now gives each listed net's longest run with its ends and driver. Every one of the lane's runs leaves a root or branch buffer of a clock tree (BUFx24) on M5, vertically. The longest, 3.6 um and 3.0 um, leave the roots of the output packer's gated clocks, FIFO slot 2's entry clock and the luma clock, at y = 4 to 11 um among the south pins. The lane of run 18 had 11 nets and 7.1 um. On the top of run 19 the same report gives 28 nets, all but two on M5, each a vertical run of 0.07 to 1.92 um at a trunk buffer (BUFx24) in the central column between x = 103 and 222 um. Most are 0.128 um, one M5 track, where the trunk changes track on its way up from the buffer's pin. The low-trunk case of scripts/test_own_checks.sh now takes the clock root with the longest M6 or M7 segment, since the lane's port net has none of 5 um, and must be listed with wire on the layer that it moved to. On the lane it moved 27.4 um of a root from M6 to M4 and was listed with 20.1 um on M4.

6. Hand-off views
=================

The timing views of rfd_top were written over the lanes' own views, which take the transition at the lanes' clock pins as ideal. The top's tree gives about 26 ps there at SS, and the lanes' first clock stage is slower with it, so the view read the lanes' scan outputs up to 11.5 ps early against flat timing (run 19). The views are now written in sta from the flat netlists of the top and the four lanes, with each lane's parasitics under its instance, and the abstract in an OpenROAD session of its own. The Liberty check now also compares each clock's least and greatest insertion delay, which the flat view counts to the lanes' registers, within 1 ps, and its clock-to-output tolerance tightens from 10 to 5 ps.

On the release databases of run 19 (``make handoff -j2`` into a separate folder), the slow view took 11 min 30 s and 4.1 GB. The check passes at SS aged with 4,368 arcs and the worst clock-to-output 3.18 ps early at ``scan_out[4]``, and at FF with the worst 3.01 ps early at the same port. The remaining difference comes from the table's linear reading between the writer's load points. Both bad cases of scripts/test_own_checks.sh fail as they must, the view written with a driving cell on the clocks with 4,368 arcs beyond the tolerances and the view written at the typical corner with 4,319. With insertion compared, the check passes at SS aged with 4,380 arcs, the 12 insertion arcs at 0.00 ps. The FF view was not checked again with insertion. ``make handoff`` was not run on the databases of this record, since the top's final stage had not ended.

7. The surviving top mutant
===========================

Control mutant 98 holds ``!core_active_synced`` at 1 in the fabric side's clear of ``rfd_intake_fabric``, so that the fabric clears its path without waiting for the core side to stop. Run 13 held that the core side always stops first. A probe bench in a scratch copy tried resets with gaps of 0 to 12 ns between them, release skews of up to 6 ns, and overlapping resets during traffic, while STATUS and TILES_DONE were polled. Nine pairs of runs on the real and the mutated RTL, at the specification's clocks with four seeds and at core periods of 0.4 ns and 4.7 ns, gave identical port traces, 21,938 to 42,781 lines each, with 6 to 362 cycles a run in which the two clears differ. At a core period of 4.7 ns the core side was still running in 165 of those cycles.

What hides the mutant is not the order in which the sides stop. Everything that the early clear changes leaves the fabric side one fabric cycle after ``fabric_active`` falls, and crosses synchronizers as deep as the one that carries ``fabric_active`` to the core. Every use of it on the core side is gated by the core's ``run``, which holds ``fabric_active_synced``, and ``cmp_ready`` and ``cmp_space`` are held low by ``run`` on the fabric side in both versions. The wait for the core side is therefore redundant at any clock ratio, and the mutant is taken as equivalent by that reasoning. The sign-off's proof of equivalence did not decide it within its minute, so it stays a survivor, 19 of 20 control mutants against the bar of 14. No bench run was added, since the bench has the twelve runs that sign-off allows.

The same probe hung twice in seven runs of the real RTL at the specification's clocks, after a fabric reset that a core reset followed 3.8 to 9.8 ns after its release. STATUS then read busy and TILES_DONE 0, with one or two tiles outstanding.

8. The bench's requeue fault
============================

The fault was the bench's. The fabric model presents the header of the first tile in its list and holds it until it is taken, as the interface requires. A core reset alone leaves that header presented, and at its end the model put the tiles lost in the reset in front of the list. When the held header was then taken, the model booked it against the first tile of the list, sent that tile's payload under the other slot, and the block dropped the payload as protocol errors. The held header's slot stayed open in the block and in the model, so the model never presented another header and the watchdog ended the run. STATUS and TILES_DONE read as the specification gives for one outstanding header after a core reset. The project's own bench has the same fault, and ``+test=resets_mid +seed=6`` hangs in its section of core resets in handshake phases. The default seed passes, so sign-off did not see it.

The model now puts the tiles lost in a core reset behind a presented header, and fails a run whose taken header is not that of the first tile to send. A new section of ``resets_mid`` holds a fabric reset of 80 to 90 ns, then a core reset of 80 ns that begins 5 to 8 ns after the fabric's release, and fails unless a header is held and at least one tile waits to be sent again when the core reset ends. The RTL is unchanged.

The checks were seen to fail on bad inputs in scratch copies of the bench. With no tiles queued the guard fails ("the core reset ends with 0 tiles to send again and presented beat 0, header 0"), and with the core reset 2 us after the release it fails on a held payload beat. With the old requeue the booking check fails ("header of slot 43 taken while the first tile to send is for slot 87") and the watchdog follows. The fixed bench passed ``resets_mid`` at seeds 1 to 20 and 140 runs of seven tests at 20 seeds. ``signoff run --only lock,design,bench,mutants,coverage`` passed at both levels in a scratch clone with the fix (lock not compared there), with the same mutant survivor at the top, 100% of lines, 99.83% and 99.67% of branches, and bench times of 37.4 s and 37.1 s beside the top's ECO. The twelve top runs one after another took 37.5 s at a load of 8.

The probe also found the block counting two fewer protocol errors than it predicted in six of 24 runs. The stray payload beats taken in the last one or two fabric cycles before ``fabric_rst_n`` falls are lost in the intake before they are counted, and a fabric reset does not clear the counter. The interface specification does not say whether an error on a beat in flight at a reset counts, so this stands as an open point of the specification. No bench run covers it.

The routed top of this record, before its ECO, is shown in doc/images/rfd_top_routed_run20.png, generated by scripts/layout_dump.tcl and scripts/layout_picture.py from its filled route database.

9. Results
==========

The figures before and after are given in the following table.

================================  ==========================  ==========================
Item                              Before (run 19)             After (run 20)
================================  ==========================  ==========================
Lane sign-off                     PASS, setup +0.7 ps,        PASS, setup +3.6 ps,
                                  hold +7.6 ps                hold +10.8 ps
Lane trunk nets below M6          11 of 150, 7.1 um           12 of 150, 11.4 um
Top setup after global route      -27.4 ps                    +10.3 ps
Top detailed route                0 violations, 1 h 53 min    0 violations, 1 h 45 min
Top ECO                           ended, 0 violations         stopped on 2 pins without
                                                              access; with the third fix
                                                              2,523 then 288, not ended
Hand-off Liberty at SS aged       6 arcs over, 11.5 ps        pass, 3.2 ps (same
                                                              databases, flat views)
Hand-off Liberty insertion        not compared                12 arcs, 0.00 ps at SS
``make signoff`` sequence         6 h 32 min                  lane sign-off beside the
                                                              top's stages
Bench, resets_mid at seed 6       hangs                       passes, 20 of 20 seeds
================================  ==========================  ==========================

10. Report lines
================

The tool's lines are given below::

    [INFO DRT-0199]   Number of violations = 28379.                            (top route, first pass)
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:45:18[h:]min:sec. ... Peak memory: 29552772KB.
    [INFO RSZ-0034] Found 289 slew violations. / Inserted 460 buffers in 243 nets.    (ECO round 1)
    clock guides: 242 trunk nets redrawn, 0 runs moved up to M6 and M7, 39 runs moved beside a strap
    [ERROR DRT-1231] Pin fit_engine/divide_divisor\[7\]\[22\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin merge/lane_buffer\[3\].present.input_beat\[38\]$_DFF_P_/SE does not have access point
    eco: route 1 stopped on 2 cells without pin access, moved aside
    [INFO DRT-0199]   Number of violations = 4347.                             (route after the stop)
    [INFO DRT-0199]   Number of violations = 1823.                             (iterations 27 to 64)
    [WARNING DPL-0005] Overlap check failed (2).
    [ERROR DPL-0033] detailed placement checks failed.                     (second run)
    eco: no free sites beside merge/lane_buffer\[3\].present.input_beat\[38\]$_DFF_P_, which stays   (third run)
    [ERROR DRT-1231] Pin merge/lane_buffer\[3\].present.input_beat\[38\]$_DFF_P_/SE does not have access point
        Completing 10% with 1865 violations.                               (route after the stop)
    eco: 2 listed cells moved aside before the route                     (fourth run)
    [INFO DRT-0199]   Number of violations = 2523.
    [INFO DRT-0199]   Number of violations = 288.
    SIGNOFF PASS rfd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
    SIGNOFF PASS rfd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals   (lane release)
    FAIL  clock-layers   12 of 150 trunk nets leave M6 and M7 beyond pin access, 0 clock nets unrouted
    PASS  liberty/slow     4380 arcs within the tolerance; worst setup +0.00 ps, hold +0.00 ps, clock-to-output -3.18 ps, insertion +0.00 ps
    PASS  liberty/fast     4368 arcs within the tolerance; worst setup +0.00 ps, hold +0.00 ps, clock-to-output -3.01 ps
    OK    liberty_clock_driver: liberty/slow 4368 arcs beyond the tolerance
    OK    liberty_wrong_corner: liberty/slow 4319 arcs beyond the tolerance

11. Not done or not met
=======================

- The top on the new lane has not been through its ECO and sign-off, so no top has passed slack at the scan outputs, and release 1.0 stands as the release.
- No release run of the top and no ``make handoff`` of a new top were made. The lane's release run used the bench before the fix of section 8.
- The clock-layer check still fails at both levels. The runs are classified by place and driver, and no new fix was tried in this record.
- The surviving top mutant is taken as equivalent by reasoning, with no proof.
- The count of protocol errors for beats in flight at a fabric reset is not given by the specification and is not tested.
- The integration notes' port and clock figures of sections 4 and 5.4 are still those of the development views, apart from the flat views' insertion ranges.
