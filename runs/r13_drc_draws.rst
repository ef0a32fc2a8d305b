.. ==========================================================================
.. r13_drc_draws.rst    Further DRC draws on the final layout
.. ==========================================================================

=========================================
r13 Further DRC draws on the final layout
=========================================

The sign-off command runs the kit's DRC deck on 140 of the die's 696
windows of about 10 um in each run, drawn anew with ``--seed``. Run r08
passed the default draw and seeds 2 and 3. This run added seeds 4 to 9,
each as ``signoff run signoff/hunan_pce.toml --only drc --seed N`` on a
copy of the final DEF and GDS of r08, which the clean builds of this
session reproduced byte for byte (sha256 of final.def 62996fa3...).

1 Draws
=======

Each draw and its verdict is given in the following table. The new
windows were counted from the position of the layout in each window's
clipped GDS, which the command keeps beside its reports, so they may be
off by one or two where a window holds little metal.

========== ======== ============== ============ =============================
Draw       Verdict  Windows        Not drawn    Markers in the rules that
                                   before       stock blocks also break
========== ======== ============== ============ =============================
Default    PASS     140            139          57,296 (release run, r14)
Seed 2     PASS     140            68           60,331
Seed 3     PASS     140            44           59,166
Seed 4     PASS     140            35           60,101
Seed 5     PASS     140            27           59,166
Seed 6     PASS     140            22           62,180
Seed 7     PASS     140            13           62,993
Seed 8     PASS     140            11           59,724
Seed 9     PASS     140            8            61,929
========== ======== ============== ============ =============================

Every draw passed its three items (gds/wires, gds/cells and the deck)::

  PASS  drc          3 of 3 items passed, 1215 s
        note: the deck ran on 140 of the die's 696 windows; --seed draws others

2 Coverage
==========

The nine draws together checked about 367 distinct windows. Of the other
329, 113 lie wholly inside a macro, whose layout the kit does not have and
which no draw picked. The remaining 216 windows, about a third of those
with standard cells or wiring, were not checked by any draw. The draws
overlap more with each seed (eight new windows at seed 9), so they do not
sample the die evenly, and further seeds would add few windows. No claim
is made for the windows that were not drawn.
