.. ==========================================================================
.. r17_release_1_1.rst    Compared clean builds, DRC draws and release run of 1.1
.. ==========================================================================

=====================================================================
r17 Release 1.1: compared clean builds, DRC draws and the release run
=====================================================================

Release 1.1 is commit fb00174. It was cloned afresh into a folder that
holds the locked limits beside it, as in run r14, and built there from RTL
to GDS by ``make signoff`` without ``--record``, so that the lock, the four
goals, the record of runs/signoff.csv (renewed by the working-tree run of
r16), the committed abstract and the planted fault were all compared. The
sign-off command was then run with ``--release`` on that build.

1 Repeatability
===============

The clean builds reproduced the layout of the working-tree run of r16 byte
for byte: the final DEF has the sha256 c2801bf7794d0cdd... in r16 and in
both clean builds. No figure moved, so the record check compared 17
figures and passed.

2 make signoff
==============

The clone was first built at commit bf8650f, the last commit that changed
an input of the build, in 42 minutes while DRC draws ran beside it. It
ended with the following lines::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        42 of 42 items passed, 192 s
  PASS  drc          3 of 3 items passed, 1310 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 118 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=10179 ... power_mw=54.931 period_ns=1
           setup_slack_ns=0.001253 hold_slack_ns=0.003218 ...
  SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels
  MAKE SIGNOFF PASS

The clone was then moved to commit fb00174, which adds run r16 and the
documents, and ``make signoff`` ran again there. Its stages were up to
date, so it ran the sign-off command and the project's checks on the same
layout, in 22 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        42 of 42 items passed, 255 s
  PASS  drc          3 of 3 items passed, 844 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 50 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels
  MAKE SIGNOFF PASS

The project's seven checks (floorplan, flavors, exceptions, clocks, scan,
reset-sync and views) passed in both builds.

The four goals are throughput (7,438 cycles against at most 8,900), die
area (67,089 against 67,090 um2), power (54.93 against 57.0 mW) and
standard-cell area (10,179 against 10,800 um2).

3 Release run
=============

``signoff run signoff/hunan_pce.toml --release`` on the build of commit
fb00174 took about 16 minutes and ended as follows. At a release the
extra bench does not count, so the mutant check ran on the locked bench
alone and left the five survivors that section 6 names::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 726 s
  PASS  mutants      2 of 2 items passed, 744 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 56 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels

Nothing was open.

4 DRC draws
===========

The sign-off command runs the kit's DRC deck on 140 of the die's 696
windows in each run, drawn anew with ``--seed``. The default draw ran in
both clean builds, and seeds 2 to 9 ran as ``signoff run
signoff/hunan_pce.toml --only drc --seed N`` on the final layout of the
working tree, which the clean builds reproduced. Each draw and its verdict
is given in the following table.

========== ======== ======= =================================
Draw       Verdict  Windows Markers in the rules that stock
                            blocks also break (not judged)
========== ======== ======= =================================
Default    PASS     140     61,827
Seed 2     PASS     140     63,506
Seed 3     PASS     140     60,899
Seed 4     PASS     140     60,820
Seed 5     PASS     140     60,482
Seed 6     PASS     140     65,789
Seed 7     PASS     140     64,621
Seed 8     PASS     140     61,406
Seed 9     PASS     140     63,351
========== ======== ======= =================================

Every draw passed its three items (gds/wires, gds/cells and the deck). The
windows of each seed were not counted again on this layout. On the layout
of release 1.0 the same nine seeds covered about 367 distinct windows. Of
the other 329, 113 lie wholly inside a macro, and 216 with cells or wiring
were drawn by none (run r13). No claim is made for the windows that were
not drawn.

5 CI
====

``.ci/run`` ran on a clean clone of commit fb00174 without the locked
limits beside it and with HOME empty, and passed in about 9 minutes::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  ...
  5 passed, 0 failed

6 Not checked
=============

Nothing was run on silicon. The DRC windows that no draw picked were not
checked. The release counts the locked bench alone, which catches 27 of
the 30 mutants over all modules and 18 of the 20 in control logic on the
clock-gated RTL (survivors 2, 16 and 22 over all modules, 92 and 106 in
control logic); the extra bench catches 16, 22 and 92 in the other runs.
