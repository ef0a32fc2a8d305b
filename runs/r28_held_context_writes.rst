.. ==========================================================================
.. r28_held_context_writes.rst    Held context writes and release 1.6
.. ==========================================================================

==============================================
r28 Held context writes and release 1.6
==============================================

This run made every group symbol take its context as it stands when its
window is complete, also while an older group symbol of its beam and group
waits for a lane, recovered the area that this took, built the three
designs again and signed each off. The layout stages ran on 4 threads.

1 Cause and fix
===============

The scheduler has one window tracker per beam and group, which follows
the oldest record open for its group and is held back while the last
group symbol of that pair still holds a context copy. The window of a
newer record was therefore decided only after the older group symbol had
been granted a lane and had read its copy, and took the context of that
moment. With both group 0 windows of starts A and B complete behind group
1 of A, which held the beam on a stalled output, a write to group 0 then
reached B: B took the new frequency word and phase, and a write that
disabled the group dropped B.

A tracker per record would have cost about as much area again as the
scheduler's trackers, on a floorplan that release 1.5 filled to 52.49% of
the 52.5% allowed. The fix keeps the trackers and holds the write instead
(commits 9d4172c and 317cedb). A context write to a pair waits in the
context while another record of that group, bound to the write's set, is
open and the tracker is not on an incomplete window (write_wait). The
beam's write queue holds its samples meanwhile, up to the cycle in which
the write goes, and write_busy, loaded only in even core cycles, keeps the
next command in the input port. Grants and lane reads alone release a
waiting write, so it needs no input to go on.

A newer window that completes before an older one of the other set, with
a smaller offset, is not covered: holding the write would stop the samples
that the older window needs. Interface section 4.1 states the outcome
there.

2 Review
========

The first RTL (9d4172c) passed the benches and was reviewed with scratch
tests by a reviewer who had no part in it (design review, section 7). Two
early-write cases still failed:

============================ ============================================ ========
Case                         Cause and fix                                Commit
============================ ============================================ ========
A held enable, then the      The write queue let the sample go in the     317cedb
sample that completes a      cycle after the write went, and the tracker
newer window                 skipped the window on the old enable. The
                             skip now waits for freeze_hold.
Two writes, the first        The tracker saw the new offset two cycles    317cedb
making two windows of one    after the first write landed and let the
set complete at once         second pass. tracker_idle is now 0 after a
                             cycle with freeze_hold.
============================ ============================================ ========

3 Tests
=======

The extra-bench tests were written from the interface document and the
reference model, and each was seen to fail on the RTL that it covers.

================= ===================================================== ======================
Test              Input                                                 Fails on
================= ===================================================== ======================
context_newer     The input of the fault: starts A and B, both group    Release 1.5 ("group 0
                  0 windows complete, a retune or a disable of group    of B took the frequency
                  0, on one set or both                                 word and phase of a
                                                                        later write")
context_race      Rewritten: group 1 of S+100 keeps the context from    Release 1.5
                  before W1 at every point of the W2 sweep
context_skip      A held enable, and the sample that completes the      9d4172c (offset 401), a
                  window 1 to 8 samples behind it                       copy with write_hold 0
context_offset    Two writes, the first completing two windows by       9d4172c
                  moving the offset
context_held      A second write queued behind a waiting one            A copy of the input
                                                                        port that drops the
                                                                        held command
================= ===================================================== ======================

restart_reset (make bench-probes) also resets the block twice while a
write waits, with a probe that fails if write_busy changes at the end of
an odd core cycle. All 20 extra tests and the 11 tests of the locked bench
pass at seven and eight beams on 317cedb, and the workload figures stay
7,503 and 7,075 cycles per 24 group symbols.

4 Area
======

The start utilization of hunan_pce8 at the floorplan (the figure that the
floorplan check holds to 52.5%) is given in the following table for the
synthesized netlists on the way, from ``make DESIGN=hunan_pce8 scan-swap``
and the floorplan check's sum.

====================================================== ====== ========== ========
Netlist                                                Cells  Area (um2) Start
====================================================== ====== ========== ========
Release 1.5                                            56,546 36,492.6   52.49%
Held writes (9d4172c without the two changes below)    56,991 36,532.9   52.55%
Same, write_wait from the unregistered tracker state   58,102 36,628.7   52.68%
Pass-through second stage inverted                     56,090 36,506.7   52.51%
Output port data register gated and inverted           54,455 36,393.0   52.36%
Release 1.6 (317cedb, with the port adders split)      54,326            52.35%
====================================================== ====== ========== ========

The hold logic costs about 40 um2. Taking write_wait from the tracker's
combinational window test instead of a registered idle flag gave 95 um2
more, from timing repair in synthesis, and was not kept. The pass-through
stage gave back 1,024 INVx1 but only 26 um2 of synthesis area, since the
rest of the netlist moved by some 20 um2 from one synthesis to the next.
Gating the output ports' data registers removed their 512 hold muxes, and
the inverted storage lets the flops' QN drive the ports.

5 Layouts
=========

The first layouts of 317cedb met timing, and make signoff in the working
tree gave SIGNOFF PASS on both, with project checks failing as follows:

- hunan_pce, views: a scan-out gate read the port net of m1_axis_tdata[35],
  which the model writer loads with 46 fF, so the model gave scan_out[6]
  295.5 ps more than flat timing in shift at SS, and the setup arc of
  m1_axis_tready stood 8.4 ps late at SS. hunan_pce now isolates its
  outputs that are read inside, as hunan_pce8 does (efc1a5f).
- hunan_pce, exceptions: the chain heads of clk_d2 had moved. An
  intermediate change named the heads per design (e80b6a0), and was taken
  back (721bb8d, 30fdacb) once the final layouts of all three designs
  showed both kinds of head.
- hunan_pce8, floorplan: the repair drove the pass-through hop from
  u_passthrough.stage1_q[327] with a CKINVDCx20, which the chain walk did
  not pass (chain 3 ended after 869 flops, 172 flops in no chain). The
  check now passes the kit's clock inverters (9cf8fad), and was seen to
  fail on a copy of the layout with one SI pin cut.

hunan_pce8_b was made again from hunan_pce8's final layout by the
metal-only ECO, with the patch pointed at the new DEF (32d675c): 27 nets
changed, no cell, and no marker. A clean checkout of 32d675c built
hunan_pce8's final DEF byte for byte as the working tree did (sha256
b41cf97d...), and hunan_pce's before the isolation (c2adf6f6...).

6 Sign-off
==========

The figures of the final layouts are given in the following table, from
make signoff with --record: hunan_pce and hunan_pce8_b on the clean
checkout, whose layouts were built at efc1a5f and signed off at 9cf8fad
(the floorplan check's fix), and hunan_pce8 in the working tree, started
at 32d675c.

============================ ============== ============== ==============
Figure                       hunan_pce      hunan_pce8     hunan_pce8_b
============================ ============== ============== ==============
Sign-off command             PASS (30)      PASS (30)      PASS (31)
Project checks               All eight      Seven passed,  All eight
                             passed         floorplan (a)  passed
Setup, hold at SS (sync_in)  +1.7, +4.8 ps  +1.6, +2.8 ps  +1.5, +2.7 ps
Hold at FF                   +1.8 ps        +1.6 ps        +1.6 ps
Throughput (cycles per 24)   7,503          7,075          7,075
Power at TT                  55.2 mW        60.2 mW        60.2 mW
Cell area                    10,623 um2     11,353 um2     11,353 um2
Instances at synthesis       51,032         54,326         54,654
Start utilization            51.36%         52.35%         52.35%
Static IR drop, VDD and VSS  1.15%, 1.38%   1.17%, 0.95%   1.17%, 0.95%
SLVT share                   12.54%         7.66%          7.66%
Mutants, all and control     29/30, 19/20   30/30, 20/20   30/30, 20/20
Views check                  37 passed      37 passed      37 passed
============================ ============== ============== ==============

(a) The floorplan check of that run failed on the clock inverter of the
pass-through hop (section 5). The fixed check passes on the same layout
(66 items), and the release run below ran all eight checks again.

hunan_pce's worst hold at FF is at the context macro, as are hunan_pce8's
and hunan_pce8_b's, against the derated hold time of 55 ps. The frozen
check of hunan_pce8_b read cells_added, cells_removed, cells_resized and
cells_moved 0 and nets_rerouted 27. hunan_pce's surviving mutants are 4,
lane 3's first read of a group symbol issued one cycle later (the change
that mutant 3 drew in release 1.5), and 109, a lost reset of a lane
pipeline's valid bits, which the probe tests catch on the RTL. make
signoff of hunan_pce took 1,467 s and that of hunan_pce8_b 1,571 s on the
clean checkout.

The sync_in windows at SS are 6.5 ps on hunan_pce, 4.4 ps on hunan_pce8
and 4.3 ps on hunan_pce8_b, against 2.5, 5.1 and 3.1 ps in release 1.5.

7 Release bars
==============

The release bars ran on a clean checkout of 2efa0dc, with the locked
limits beside it and runs/signoff.csv as the runs above wrote it.
hunan_pce8's ran inside make signoff with --release, which gave MAKE
SIGNOFF PASS with all eight project checks in 1,718 s::

  SIGNOFF PASS hunan_pce8: 31 passed; not applicable: frozen, antenna, levels

hunan_pce's ran with ``signoff run signoff/hunan_pce.toml --release`` in
1,101 s::

  SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels

hunan_pce8_b's ran likewise in 1,127 s::

  SIGNOFF PASS hunan_pce8_b: 32 passed; not applicable: antenna, levels

Every design of release 1.6 is signed off, with signoff/pending empty.

CI (``.ci/run``) on a clean checkout of 2efa0dc passed its 14 steps in
1,322 s beside hunan_pce8's release run and hunan_pce's release bars, and
on a clean checkout of b7b3414, which adds documents only, in 1,084 s
with nothing beside it.

8 Not checked
=============

- Only the sign-off command's default DRC draw ran on each layout.
- The RTL and the reference model still differ where the interface
  states a boundary (release notes, section 7.3). The benches do not
  drive those cases, and a window that completes before an older one of
  the other set was not simulated on the final RTL.
- The held write was simulated at seed 1 for each test, and on the first
  RTL in the review's scratch runs (ten seeds of random early writes,
  without data checks). No formal proof covers the wait rule.
- The first layouts of 317cedb, whose sign-off failed the views and
  exception checks on hunan_pce, were not kept, and their figures appear
  only in section 5.
