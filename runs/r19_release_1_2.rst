.. ==========================================================================
.. r19_release_1_2.rst    Clean builds and release runs of release 1.2
.. ==========================================================================

=========================================================
r19 Release 1.2: clean builds of both designs and release
=========================================================

Release 1.2 is commit 177c902. A fresh clone of the project was made in a
folder that holds the locked limits beside it, as in runs r14 and r17, and
both designs were built there from RTL to GDS, side by side, by the
``signoff-build`` step that ``make signoff`` runs first. The sign-off
command and the project's checks then ran on each design in turn.

1 Repeatability
===============

The clean builds reproduced the layouts of the working tree byte for byte.
The final DEFs are given in the following table.

========== ======================== ===================================
Design     Final DEF sha256         Also built by
========== ======================== ===================================
hunan_pce  c2801bf7794d0cdd...      Runs r16 and r17 (release 1.1), and the
                                    working tree with the scripts of 1.2
hunan_pce8 2c638329510e09fc...      Layout G of run r18 in the working tree
========== ======================== ===================================

The abstract of hunan_pce8 built in the clone equals views/hunan_pce8.lef.

2 hunan_pce
===========

``make signoff`` ran in the clone at commit 3ad80bf, whose build inputs
for hunan_pce are those of release 1.2, without ``--record``. Its hunan_pce
part ended as follows::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        42 of 42 items passed, 260 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels
  PASS  hunan_pce/floorplan
  PASS  hunan_pce/flavors
  PASS  hunan_pce/exceptions
  PASS  hunan_pce/clocks
  PASS  hunan_pce/scan
  PASS  hunan_pce/reset-sync
  PASS  hunan_pce/views
  MAKE SIGNOFF PASS hunan_pce

The run then went on to hunan_pce8, whose layout at that commit was layout
E of run r18. It was stopped there, before its sign-off, since layout G
replaced E, so that make run ends with ``MAKE SIGNOFF FAIL: hunan_pce8``.

``signoff run signoff/hunan_pce.toml --release`` then ran on the same
build at commit 0c79574, which changes only the layout settings of
hunan_pce8, and ended as follows::

  PASS  drc          3 of 3 items passed, 1772 s
  PASS  mutants      2 of 2 items passed, 1775 s
  PASS  clocks       16 of 16 items passed, 2027 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 240 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels

Nothing was open. The four goals are throughput (7,438 cycles), die area
(67,089 um2), power (54.93 mW) and standard-cell area (10,179 um2), as in
release 1.1.

3 hunan_pce8
============

``make signoff DESIGN=hunan_pce8 SIGNOFF_FLAGS=--release`` ran in the
clone at commit 177c902, on layout G of run r18, in 42 minutes while DRC
draws ran beside it. It ran the sign-off command with the release bars,
and its record check compared the 17 figures that the working-tree run of
layout E recorded, all within 2% of layout G's. It ended as follows::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        42 of 42 items passed, 437 s
  PASS  gatesim      24 of 24 items passed, 1889 s
  PASS  drc          3 of 3 items passed, 1986 s
  PASS  ir           2 of 2 items passed, 2017 s
  PASS  mutants      2 of 2 items passed, 2041 s
  PASS  clocks       16 of 16 items passed, 2185 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 102 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_symbol_period_cycles=7065 synth_cells=54112 die_area_um2=73651
           cell_area_um2=10937 wire_length_um=6.0217e+05 power_mw=60.246
           setup_slack_ns=0.000877 hold_slack_ns=0.002215
  SIGNOFF PASS hunan_pce8: 31 passed; not applicable: frozen, antenna, levels
  PASS  hunan_pce8/floorplan
  PASS  hunan_pce8/flavors
  PASS  hunan_pce8/exceptions
  PASS  hunan_pce8/clocks
  PASS  hunan_pce8/scan
  PASS  hunan_pce8/reset-sync
  OPEN  hunan_pce8/views     pending: two setup arcs of m1_axis_tready ...
  MAKE SIGNOFF OPEN hunan_pce8: 1 open, all on the pending list
  MAKE SIGNOFF PASS: hunan_pce8

The sign-off command found nothing open. The last line, the verdict over
both designs, read PASS although the design's own verdict was OPEN; the
make rule counted only failures. It now reports OPEN when a design is
open (the commit after this record's). The goals are throughput (7,065
cycles against at most 8,900) and die area (73,651 um2, the limit, for the
73,650.6 um2 outline). The clock script read 73.3 ps of skew between
clocks at SS, 57.0 ps at TT and 49.9 ps at FF, and the views read-back
missed on the two arcs that signoff/pending lists::

  FAIL  func_ss   setup   653 arcs, worst +6.40 ps at m1_axis_tready
        (182.6 flat, 189.0 model), 2 beyond tolerance
  FAIL  shift_ss  setup   669 arcs, worst +6.39 ps at m1_axis_tready
        (215.0 flat, 221.3 model), 2 beyond tolerance

The figures of layout G and of layout E, whose working-tree run recorded
runs/signoff.csv, are given in the following table.

========================= ========= =========
Figure                    Layout E  Layout G
========================= ========= =========
Cell area (um2)           10,895    10,937
Wire length (um)          605,971   602,173
Power at TT (mW)          59.89     60.25
Setup slack (ps)          +0.85     +0.88
Hold slack (ps)           +2.59     +2.22
========================= ========= =========

4 DRC draws of hunan_pce8
=========================

The default draw ran in the release run, and seeds 2 to 9 ran as
``signoff run signoff/hunan_pce8.toml --only drc --seed N`` on layout G in
the working tree, which the clean build reproduced. Each draw ran the deck
on 155 of the die's 775 windows. Each draw and its verdict is given in
the following table.

========== ======== ======= =================================
Draw       Verdict  Windows Markers in the rules that stock
                            blocks also break (not judged)
========== ======== ======= =================================
Default    PASS     155     67,081
Seed 2     PASS     155     69,065
Seed 3     PASS     155     66,189
Seed 4     PASS     155     67,631
Seed 5     PASS     155     67,618
Seed 6     PASS     155     70,009
Seed 7     PASS     155     71,719
Seed 8     PASS     155     68,716
Seed 9     PASS     155     69,020
========== ======== ======= =================================

Every draw passed its three items (gds/wires, gds/cells and the deck). The
windows that the draws share were not counted, and no claim is made for
the windows that no draw picked.

5 CI
====

``.ci/run`` ran on a clean clone of commit 177c902 without the locked
limits beside it and with HOME empty, and passed in 30 minutes, while the
release run of hunan_pce8 and two DRC draws ran on the same machine. Its
five steps for each design ended as follows::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  mutants      2 of 2 items passed, 301 s      (hunan_pce)
  PASS  sdc          21 of 21 items passed, 364 s    (hunan_pce, early check)
  PASS  mutants      2 of 2 items passed, 231 s      (hunan_pce8)
  PASS  sdc          21 of 21 items passed, 512 s    (hunan_pce8, early check)
  10 passed, 0 failed

An earlier CI run of the same steps took 39 minutes on a more loaded
machine. On commit abd3452, which adds this record's first version and
changes only the verdict line of make signoff, ``.ci/run`` passed the same
ten steps in 11 minutes 30 seconds on a machine that ran nothing else::

  PASS  mutants      2 of 2 items passed, 149 s      (hunan_pce)
  PASS  sdc          21 of 21 items passed, 136 s    (hunan_pce, early check)
  PASS  mutants      2 of 2 items passed, 152 s      (hunan_pce8)
  PASS  sdc          21 of 21 items passed, 140 s    (hunan_pce8, early check)
  10 passed, 0 failed
  real    11m29.662s

6 Not checked
=============

Nothing was run on silicon. The DRC windows that no draw picked were not
checked. At a release the extra bench does not count, so the release runs
counted the locked bench alone, which catches 27 of the 30 mutants over
all modules and 18 of the 20 in control logic at seven beams, and as many
at eight. The views read-back of hunan_pce8 misses its tolerance on two
arcs and stands in signoff/pending, so hunan_pce8 is not signed off by the
project's checks.
