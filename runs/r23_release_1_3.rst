.. ==========================================================================
.. r23_release_1_3.rst    Clean builds and release runs of release 1.3
.. ==========================================================================

================================================================
r23 Release 1.3: clean builds of the three designs and release
================================================================

Release 1.3 is commit 704a24e. A fresh checkout of that commit was made
in a folder that holds the locked limits beside it, as in runs r14, r17,
r19 and r21, with no build folder. ``make signoff SIGNOFF_FLAGS=--record``
built hunan_pce and hunan_pce8 side by side, then hunan_pce8_b from
hunan_pce8's final layout, and signed off the three one after the other.
Then ``signoff run signoff/NAME.toml --release`` ran on that build for
each design, one at a time. DRC draws with other seeds and a CI run ran
beside it at lower priority.

1 Repeatability
===============

The clean builds reproduced the layouts of the working tree of run r22
byte for byte, and revision A's synthesized netlists are those of release
1.2.1. The sha256 of each are given in the following table.

============ ====================== ====================== ==================================
Design       Synthesized netlist    Final DEF              Also built by
============ ====================== ====================== ==================================
hunan_pce    02e753a50e1588b5...    c2801bf7794d0cdd...    Releases 1.1 to 1.2.1, and run r22
hunan_pce8   1570eb511561b057...    7b8f994722fae0d2...    Run r22, twice; the netlist also
                                                           by release 1.2.1
hunan_pce8_b 9dec446b04f6dde4...    7e64050d6ec0543e...    Run r22, twice
============ ====================== ====================== ==================================

The equivalence proofs of each design's synthesized and routed netlists
(and of the placed netlists of hunan_pce and hunan_pce8) against the RTL
passed in the clone, revision B's derivation listed the same four points,
and each committed abstract equals its rebuild.

2 make signoff
==============

``make signoff SIGNOFF_FLAGS=--record`` took 87 minutes (5,221 s) for the
three builds and sign-offs, with DRC draws and a CI run beside it at lower
priority. Its verdicts are given in the following table.

============ ================================ ========================================
Design       Sign-off command                 Project checks and make verdict
============ ================================ ========================================
hunan_pce    SIGNOFF PASS, 30 passed          All seven passed; MAKE SIGNOFF PASS
hunan_pce8   SIGNOFF PASS, 30 passed          Six passed, floorplan open on the start
                                              utilization; MAKE SIGNOFF OPEN
hunan_pce8_b SIGNOFF PASS, 31 passed          Six passed, floorplan open on the start
                                              utilization; MAKE SIGNOFF OPEN
============ ================================ ========================================

The overall line was ``MAKE SIGNOFF OPEN: hunan_pce8 hunan_pce8_b of
hunan_pce hunan_pce8 hunan_pce8_b, on the pending list``. The record
check is not applicable under --record, which wrote runs/signoff.csv;
its rows of hunan_pce are unchanged, those of hunan_pce8 moved with the
spares (cell area 11,778.6 um2, power 61.53 mW, setup and hold slack
+3.38 and +3.01 ps), and those of hunan_pce8_b are new. frozen ran on
hunan_pce8_b alone, with the figures of run r22 (cells_added 0,
cells_moved 0, nets_rerouted 29).

3 Release bars
==============

Then ``signoff run signoff/NAME.toml --release`` ran on the same build
for each design in turn. Each passed at the release bars with nothing
open, as the following table gives.

============ ================================================================ ========
Design       Verdict                                                          Minutes
============ ================================================================ ========
hunan_pce    SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen,       23
             antenna, levels
hunan_pce8   SIGNOFF PASS hunan_pce8: 31 passed; not applicable: frozen,      19
             antenna, levels
hunan_pce8_b SIGNOFF PASS hunan_pce8_b: 32 passed; not applicable: antenna,   25
             levels
============ ================================================================ ========

record passed its 17 items on each, against the rows that the run of
section 2 wrote, and goals passed (4 items on hunan_pce, 2 on each
eight-beam design). frozen passed its 20 items on hunan_pce8_b.

4 DRC draws
===========

The release run's DRC of each design drew the default 155 of the 775
windows (140 of 696 on hunan_pce) and passed. The draws with seeds 2 to 9
on hunan_pce8 and hunan_pce8_b ran on the working tree's layouts of run
r22, which this run rebuilt byte for byte; they are given in run r22,
section 3.

5 CI
====

``.ci/run`` ran on a clean checkout of the release commit 704a24e, with
an empty HOME, while ``make signoff`` ran beside it: it passed its 11
steps in 1,511 s (25.2 minutes). It ran again on commit f0275f5, which
changes only documents, while seeded DRC draws ran beside it at the
lowest priority, and passed in 1,068 s (17.8 minutes). Revision B's step,
its RTL checks with its own testbench, took 605 s of the first run,
whose mutants check ran beside the release sign-off. The lock check is
not applicable in CI, which has no lock beside the checkout.

