.. ==========================================================================
.. r26_context_records_guard.rst    Context, records, guard and freed pointer
.. ==========================================================================

============================================================================
r26 Context at window completion, records in any order, guard, freed pointer
============================================================================

This run brought the scheduler, the context and the write queues to the
rules of the hunan_pce interface document for four inputs that broke
them, and then to two faults that a review of the change found. Each fault
has a test of the extra bench, written from the interface document by
someone other than the RTL's author, that fails on the RTL before its fix
and passes after it, at seven and eight beams. The figures come from the
simulator on the RTL, seed 1.

1 Faults and fixes
==================

The faults are given in the following table with the commit that fixed
them.

===== ============================================================== =========
Fault Cause                                                          Fixed in
===== ============================================================== =========
1     A complete window that waited for a lane took its enable and   7ea7a83
      offset at completion and its frequency word and phase at the
      grant, so a later write changed half of it
2     Records were allocated only at the ring's tail and kept open   7ea7a83
      for every group until each group's pointer passed them, so a
      fourth live start was dropped
3     The guard held only the record under each group's pointer, so  7ea7a83
      a newer start whose window began earlier was overwritten
4     core_rst cleared a freed pointer in any cycle, so a restart in 7ea7a83
      reset changed it on a clk_d2 edge
D1    A write in place landed one cycle after its capture, and the   6d9dc55
      next group symbol could freeze in between
D5    Two captures of one command in a restart flipped the           6d9dc55
      current-copy bit twice
===== ============================================================== =========

The first three are met by one change of the scheduler and the context
(the hunan_pce specification, sections 6.5 and 6.6). Each context word has
two copies in the context macro, and a frozen group symbol holds the copy
of the cycle whose enable and offset its tracker froze. A record opens for
the groups enabled at its start, is freed in any order, and is kept in
stream order by an age matrix. The guard also takes the start of each
beam's second-oldest open record, and GUARD_LIMIT rises from 2,040 to
2,044. An older window at offset 1,023 and a newer one at offset 0 a beat
later need 2,043 samples written from the newer start, so the limit must
be at least 2,043, and it must stay at or below 2,045 so that the two
samples that the guard's pipeline lets through stop short of 2,048. The
freed pointer now loads, reset included, only in even cycles. D1 and D5
are rows of the design review, section 6.

2 Tests
=======

The tests of the extra bench are given in the following table, with the
first failing line on the RTL of release 1.4 (4c2dd23), or of 7ea7a83 for
D1 and D5. Every test passes on the RTL of f25e2d9 at seven and eight
beams, and the lines are the same at both sizes unless two are given.

================= ===== ==================================================================
Test              Fault Failing line before the fix
================= ===== ==================================================================
context_complete  1     ``output 0: beam 0 group 1 symbol 0 window sample 0 (index 72) is
                        df4ffb07, expected fb0720b1``
context_rewrite   1     ``... window sample 0 (index 72) is d0b9db76, expected 248ad0b9``
context_guard     1     ``... window sample 0 (index 72) is f96a21e5, expected f5a1df12``
live_starts       2     ``1 group symbols not delivered 4000 cycles after the last output
                        beat, beam 0 group 2 symbol 4 (window from index 1316)``
live_starts_slots 2     ``... beam 0 group 0 symbol 4 (window from index 2295)``
guard_newer       3     ``output 0: beam 0 group 0 symbol 1 window sample 0 (index 88) is
                        f6bcff02, expected 45c1a123``
guard_newer_ready 3     ``... (index 76) is c5e05897, expected 256b7c47``
restart_reset     4     ``write queue 0 freed pointer moved from 100 to 000 on a clk_d2 edge
                        with d2_rst at 0`` (seven beams), ``write queue 3 ... from 011``
                        (eight beams)
context_race      D1    ``beam 0: group 1 of S+100 took the offset of W1 with the frequency
                        word and phase of W2, W2 at release + 1006``
restart_context   D5    ``beam 0 group 0: symbol 0 took the frequency word and phase of the
                        write before the one held by the restart (2 captures)``
================= ===== ==================================================================

context_early, which changes a context before its window is complete,
passes on every RTL, as it should. context_guard also failed on two
scratch copies of the scheduler whose guard read the live enable or the
live window start instead of the frozen ones. context_race reaches the
race at one cycle of its 41, and restart_context at its two-capture
points alone. Each bench check that the tests added (content matching,
the start-order check, the drain check, the probes of the freed pointer,
the published pointer and the divided clocks) was seen to fail once on a
scratch copy of the bench or the RTL.

The simulator exits with 1 on a failed assertion but still prints the
bench's pass line, so restart_reset binds probes that repeat the
assertions on the freed pointer and the published pointer and fail the
test. Other assertions fail a run only through its exit code, which ``make
bench-probes`` and the sign-off command read. pipeline and restart_reset
need the design's hierarchy and run in ``make bench-probes`` (CI and
``make signoff``). The other new tests run in the sign-off command's
extra benches of all three designs.

3 Throughput and size
=====================

The sustained workload gave 7,503 cycles per 24 group symbols at seven
beams and 7,075 at eight, against 7,438 and 7,065 before, and the limit of
8,900. On the RTL of the first fix, GUARD_LIMIT at 2,040 gave 7,438 again,
while taking out the freeze hold, the skip at completion, the guard's
record term or the freed-pointer change, one at a time, each left 7,503.
The larger limit lets a beam's writer run four samples further before the
input stalls, which changes how the beams interleave.

Synthesis at eight beams gave the cells per unit in the following table
(``make unit-cells``), against release 1.4's netlist.

=========== =========== ======== =====
Unit        Release 1.4 f25e2d9  Flops
=========== =========== ======== =====
Context     936         1,928    +128
Scheduler   9,318       10,734   +40
All         54,121      56,430   +168
=========== =========== ======== =====

The start utilization of hunan_pce8 rose from 52.05% to 52.46%, within the
52.5% that its outline allows, and that of hunan_pce from 51.0% to 51.50%.

4 Not covered
=============

The following were not checked:

- A group disabled at a symbol-start beat and enabled before its window
  is complete makes no group symbol here, where the model makes one. The
  interface document leaves it open (section 3.4), and no test sends it.
- A write that arrives while the window's last sample waits in the write
  queue applies to the group symbol, where the model does not apply it. A
  probe of one beam showed this for writes up to two beats after that
  sample. The interface document states it.
- context_race and restart_context reach their races at fixed cycles of
  this stream, and check that their sweeps still cross them.
