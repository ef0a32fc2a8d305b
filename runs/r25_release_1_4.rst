.. ==========================================================================
.. r25_release_1_4.rst    Release 1.4 from a clean checkout
.. ==========================================================================

==================================================
r25 Release 1.4 rebuilt from a clean checkout
==================================================

Release 1.4 is commit fb05c57. A clean clone of it, with the locked limits
beside it and an empty build folder, was built and signed off with ``make
signoff SIGNOFF_FLAGS=--record``, and the release bars were then run on
that build with ``signoff run signoff/NAME.toml --release`` for each
design, one whole sign-off at a time. A first try that gave make signoff
both ``--release`` and ``--record`` stopped at the sign-off command
("CI and releases compare figures with the record; write it in a run of
your own"), so the two run apart.

1 Builds
========

The layouts came out byte for byte as in the working tree of run r24, as
the following table gives.

============ ============================== ==============================
Design       Synthesized netlist (sha256)   Final DEF (sha256)
============ ============================== ==============================
hunan_pce    02e753a50e1588b5...            c2801bf7794d0cdd... (release 1.1)
hunan_pce8   486171907b9f19bf..., split     8af2efc8848f9672...
             27cfb93dec70f798...
hunan_pce8_b feab94046cb730d7...            f7b3bed2b86b3c0c...
============ ============================== ==============================

The ECO stage of hunan_pce8_b found revision A's final DEF with the
sha256 that eco/patch.tcl records, and its route stage ended clean in
three passes. make signoff took 4,759 s for the three designs.

2 Verdicts
==========

The verdicts are given in the following table.

============ ========================= ================= ======================
Design       make signoff              Project checks    Release bars
============ ========================= ================= ======================
hunan_pce    SIGNOFF PASS (30),        All seven passed  SIGNOFF PASS (31),
             MAKE SIGNOFF PASS                           nothing open
hunan_pce8   SIGNOFF PASS (30),        All seven passed  SIGNOFF PASS (31),
             MAKE SIGNOFF PASS                           nothing open
hunan_pce8_b SIGNOFF PASS (31),        All seven passed  SIGNOFF PASS (32),
             MAKE SIGNOFF PASS                           nothing open
============ ========================= ================= ======================

make signoff ended with ``MAKE SIGNOFF PASS: hunan_pce hunan_pce8
hunan_pce8_b``, and signoff/pending holds no row. The release runs took
1,169, 1,380 and 1,479 s, each with nothing open. The frozen check of
hunan_pce8_b read cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 27. ``--record`` wrote runs/signoff.csv,
which is committed; its rows of hunan_pce8 and hunan_pce8_b moved with
the new netlist (cell area 11,778.6 to 11,030.8 um2, power 61.53 to 60.24
mW on hunan_pce8), and hunan_pce's did not move.

3 CI
====

``.ci/run`` on a clean clone of fb05c57, with an empty HOME, passed in
1,251 s (20.9 minutes) while the release build ran beside it on the same
machine. No run on an idle machine was timed before this record landed.

4 Not run
=========

- No DRC draw beyond the sign-off command's default ran on the release's
  layouts.
- Release 1.3 (704a24e) was not built again in this run. Its checkout
  needs nothing of later commits, and it was built and signed off from
  its own clean clone in run r23.
