==============================================
Run 04: mutants and their survivors
==============================================

1. Runs
=======

Mutants were run by ``signoff run CONFIG --only mutants`` on the top at commit d66127e (``so_top_mut``) and on the lane at commit e1d8567 (``so_lane_mut``). After new bench sections the top was run again with ``--only bench,mutants`` at commit 74c8f18 (``mut_tests/so``).

2. Cause and fix
================

The first top-level run passed its bars but left five survivors. Three were reachable at the ports and had no directed test. An overlong substream whose ``cmp_last`` beat lies past the length, followed by another tile on the same FIFO, exposes the drop of that beat. A tile whose chroma substream has no words exposes the stream buffer's prefetch of a closed, empty record. Short substreams into a stalled lane expose the record credit that the intake returns. Each became a section of the errors, mixed and stall runs, and every run whose fabric follows ``cmp_space`` now also fails if a beat waits 32 cycles at ``cmp_ready``.

Two top-level survivors remain. Bit 0 of the synchronized freed-word count of one chroma FIFO stuck at 1 moves ``cmp_space`` by one beat inside its margin, which the specification cannot see because the flag promises room only when it is high. The fabric side's wait for the core side's reset changes nothing at the specified clock periods. At the lane, a FIFO-space term of ``rfd_lane_out`` and a prefetch kill term of ``rfd_stream_buffer`` survive and need tests.

3. Report lines
===============

The tool's lines are given below::

    so_top_mut    PASS  mutants  2 of 2 items passed, 307 s   (5 survivors)
    mut_tests/so  PASS  mutants  29 of 30, 19 of 20           (survivors 10 and 100)
    so_lane_mut   PASS  mutants  2 of 2 items passed, 168 s   (survivors 27 and 107)

4. Results
==========

The figures before and after are given in the following table.

=============  ===============  ==============  =========
Run            All modules      Control logic   Survivors
=============  ===============  ==============  =========
so_top_mut     96.7%            80.0%           5
mut_tests/so   96.7%            95.0%           2
so_lane_mut    96.7%            95.0%           2
=============  ===============  ==============  =========

5. Not checked
==============

The lane's two survivors have no new test yet. Coverage was not run by the sign-off command. A coverage run of Verilator's own during bench work read 99.6% of lines and branches, which is not the sign-off figure.
