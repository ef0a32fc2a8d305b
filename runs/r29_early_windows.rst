.. ==========================================================================
.. r29_early_windows.rst    Early windows and release 1.7
.. ==========================================================================

====================================
r29 Early windows and release 1.7
====================================

This run made a group symbol keep its context when its window is complete
behind an incomplete window of an earlier start on the other set, recovered
the area that this took, built the three designs again and signed each
off. The layout stages ran on 4 threads.

1 Cause and fix
===============

The scheduler has one window tracker per beam and group, which follows the
oldest record open for its group. Two starts of one beam on different sets
take different offsets, so the later one's window can be complete first.
A write to its set cannot wait for the older window, whose samples come
after the write in the stream, so in release 1.6 the write went in, and
the later group symbol was decided after the older one's grant with the
write's context. Disabling the group dropped it.

The fix decides such windows when the write comes (commit 6ca1811). The
write waits a few cycles while the tracker probes the records of the
written set, oldest first, with the beam's samples held, and the records
whose windows are complete become the beam's early windows. Their word
keeps its current copy and its enable and offset registers. Writes to it
go to the other copy without a flip, and a register per beam keeps the
last write's enable (d4e38fd). Once the tracker has decided every early
window, the beam releases the word and the context loads it from the
macro. A beam keeps one early word at a time, and any other write goes as
in release 1.6.

2 Review
========

The first RTL passed the benches and was reviewed with scratch tests by
two reviewers in turn, each with no part in it (design review, section
8). Four cases failed:

============================ ============================================ ========
Case                         Cause and fix                                Commit
============================ ============================================ ========
A's window completes in the  The tracker froze A, its gated window        ec2484a
write's first cycle          registers kept A, and the probe kept A's
                             own record. The probe now gives up when the
                             tracked window is complete in its first
                             cycle.
A granted in the probe's     The mask emptied and the word was            ec2484a
first cycle                  released before the write landed
A completes in the cycle     B was kept, and its grant released the       ec2484a
after                        word before the write landed
A skipped in the write's     The tracker moved to its next record, so     536aa55
first cycle                  the stale test missed it. A tracker that
                             advanced then counts as stale too.
============================ ============================================ ========

3 Tests
=======

The extra-bench tests were written from the interface document and the
reference model, and each was seen to fail on the RTL that it covers.

=================== =================================================== =========================
Test                Input                                               Fails on
=================== =================================================== =========================
context_cross       Starts A (set X, offset 600 to 996) and B (set Y,   Release 1.6, all 26 cases
                    offset 8), a late write that retunes or disables
                    B's group, or two writes that first complete B's
                    window and then retune or disable it, on the first
                    and last beam and on two beams at once
context_cross_race  A's offset swept so that A completes with the       d4e38fd (offsets 88 and
                    write, with a later start on the written set, a     89), ec2484a (offset 232)
                    busy beam or a second start on X. A skipped with
                    the write. Two groups of one beam crossed
context_pairs       The core cases of context_cross and context_newer   Hand copies of the three
                    on every beam and group, with B in each record      mutants that survived
                    and on each set                                     (section 6)
=================== =================================================== =========================

All 23 extra tests and the 11 tests of the locked bench pass at seven and
eight beams on e7e52fe, and the workload figures stay 7,503 and 7,075
cycles per 24 group symbols.

4 Area
======

The start utilization of hunan_pce8 at the floorplan (the figure that the
floorplan check holds to 52.5%) is given in the following table for the
synthesized netlists on the way, from ``make DESIGN=hunan_pce8 scan-swap``
and the floorplan check's sum.

=================================================== ====== ========== ========
Netlist                                             Cells  Area (um2) Start
=================================================== ====== ========== ========
Release 1.6                                         54,329 36,386.8   52.35%
Early windows (6ca1811 as first written)            57,051 36,643.0
Same, with fewer per-pair terms and no early copy   56,518 36,596.6   52.64%
Tracker, NCO and write queue gates (cc8ee6a)        54,750 36,453.1   52.45%
Release 1.7 (e7e52fe, with the port adders split)   54,894            52.47%
=================================================== ====== ========== ========

The early-window logic costs about 210 um2 of synthesis area, mostly in
the per-pair probe terms of the trackers and the release path of the
context. The clock gates took 143 um2 back, since each gated bit loses
its hold mux. The start utilization is 0.03 points within the limit.

5 Layouts
=========

The first layouts met timing, but the sync ECO found no sync_in window on
hunan_pce8 (-0.92, -0.65 and -0.60 ps on the nearer side in three runs)
and twice on hunan_pce (-0.58 ps). The window narrows by about 0.3 ps for
each ps of core insertion, and hunan_pce8's tree stage made no core trunk
level SLVT, since its crossing estimate read -58.2 ps at level 0 against
the bound of 57 ps. The core mean came out 24 ps later than in release
1.6, while the extracted crossing skew was 33.2 ps. The bound is now 69 ps
(3ef9512): at 63 ps one level went SLVT (40.6 ps extracted, -0.41 ps), and
at 69 ps two did, for +0.42 ps by the ECO's estimate. hunan_pce's layout
of 536aa55 left +1.22 ps with its bound unchanged.

The first hunan_pce8 layout also stopped in the sync window stage, whose
slew ECO found an OR3x1 driving a buffer macro's ce_in at 376 ps. The ECO
now resizes logic gates as it does buffers (98e0784).

hunan_pce8_b was made again from hunan_pce8's final layout by the
metal-only ECO, with the patch pointed at the new DEF (e66c2fc).

6 Sign-off
==========

The figures of the final layouts are given in the following table, from
make signoff with --record on a clean checkout of e7e52fe.

============================ ============== ============== ==============
Figure                       hunan_pce      hunan_pce8     hunan_pce8_b
============================ ============== ============== ==============
Sign-off command             PASS (30)      PASS (30)      PASS (31)
Project checks               All eight      All eight      All eight
                             passed         passed         passed
Setup, hold at SS (sync_in)  +1.8, +1.2 ps  +0.7, +0.4 ps  +0.5, +0.1 ps
Hold at FF                   +1.1 ps        +1.0 ps        +1.0 ps
Throughput (cycles per 24)   7,503          7,075          7,075
Power at TT                  54.6 mW        60.1 mW        60.1 mW
Cell area                    10,673 um2     11,507 um2     11,507 um2
Instances at synthesis       51,307         54,894         55,114
Start utilization            51.45%         52.47%         52.47%
Static IR drop, VDD and VSS  1.20%, 1.08%   1.08%, 0.89%   1.08%, 0.89%
SLVT share                   14.20%         9.56%          9.56%
Mutants, all and control     29/30, 19/20   30/30, 20/20   30/30, 20/20
Views check                  37 passed      37 passed      37 passed
============================ ============== ============== ==============

The worst hold at FF is at a buffer macro's write data on all three. The
sync_in windows at SS are 3.0 ps on hunan_pce, 1.1 ps on hunan_pce8 and
0.6 ps on hunan_pce8_b, against 6.5, 4.4 and 4.3 ps in release 1.6. The
frozen check of hunan_pce8_b read cells_added, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 28. The surviving
mutants of hunan_pce are 4, lane 3's first read of a group symbol issued
one cycle later, and 108, a lost reset of a lane pipeline's valid bits,
which the probe tests catch on the RTL, as in release 1.6. make signoff
of the three designs took 97 minutes, with CI beside it. The layouts came
out byte for byte as in the working tree (final DEF sha256 b6973237...
for hunan_pce, 88e99ee9... for hunan_pce8 and a0e467f2... for
hunan_pce8_b).

In the working tree, before context_pairs, the mutants of hunan_pce caught
26 of 30 and 19 of 20, and those of hunan_pce8 28 of 30 and 20 of 20. The
survivors in the new logic were mutants of the per-pair terms of beams
that no test drove (on_write_set of beam 3, groups 0 and 2, and the early
mask bit of beam 2, record 0), and context_pairs was written for them.

7 Release bars
==============

The release bars ran on a clean checkout of v1.7 (3fe09c6), with the
locked limits beside it and runs/signoff.csv as make signoff wrote it,
one design at a time::

  SIGNOFF FAIL hunan_pce (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels
  SIGNOFF FAIL hunan_pce8 (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels
  SIGNOFF FAIL hunan_pce8_b (not signed off): 31 passed; failed: mutants; not applicable: antenna, levels

hunan_pce's run took 1,163 s, hunan_pce8's 1,132 s and hunan_pce8_b's
1,309 s. At a release the
mutants are judged by the design's own bench alone, the locked testbench,
whose streams keep to the specification's timing, so no early window
forms in them. The draw is the same as make signoff's, and the mutants of
the early windows survive there:

============ ========== ================================================================
Design       Caught     Survivors, all modules
============ ========== ================================================================
hunan_pce    24 of 30   1, 22, 23, 28 (early windows), 19 (scan_clk at the core mux), 4
hunan_pce8   25 of 30   1, 22, 23 (early windows), 19, 4
hunan_pce8_b 25 of 30   1, 22, 23 (early windows), 19, 4
============ ========== ================================================================

The bar is 26 of 30. The control draw passed on each (19 of 20 on
hunan_pce, 20 of 20 on the others). Every other bar passed. The extra bench catches all of the early
windows' mutants and mutant 19 (section 6). signoff/pending stays empty,
since the mutants check passes outside a release and the sign-off command
fails a pending row under which nothing fails (seen on a copy with a
stale row for the bench check).

CI (``.ci/run``) on a clean checkout of e7e52fe passed its 14 steps in
53.2 minutes beside make signoff of the release build, and on a clean
checkout of v1.7 in 54.6 minutes beside the release bars.

8 Not checked
=============

- The release bars failed the mutants bar on each design (section 7), so
  release 1.7 is not signed off at the release bars.
- Only the sign-off command's default DRC draw ran on each layout.
- The one early word per beam is a stated boundary, where the RTL and the
  reference model differ (release notes, section 7.3). context_cross_race
  checks the stated outcome for two groups of one beam only.
- No formal proof covers the probe or the release. The reviews' scratch
  tests and the committed tests ran at seed 1.
- Synthesis warns that the read of early_valid by the write's beam can
  pass the end of its seven entries at seven beams. The write's beam never
  names beam 7 there, since the input port drops the commands of a beam
  that the build does not have (interface document, section 3.1), and the
  probe needs a pending write. The equivalence checks pass.
- The equivalence of the new clock gates with the enables that they
  replace was proved by the equivalence checker for the NCO only; the
  write queue's proof was undecided, and its gates and the trackers' were
  checked by reading. The equivalence checks of make signoff prove each
  final netlist equal to the RTL.
