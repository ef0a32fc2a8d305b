.. ==========================================================================
.. r21_release_1_2_1.rst    Clean builds and release runs of release 1.2.1
.. ==========================================================================

===========================================================
r21 Release 1.2.1: clean builds of both designs and release
===========================================================

Release 1.2.1 is commit f8f1b42. A fresh checkout of that commit was made
in a folder that holds the locked limits beside it, as in runs r14, r17
and r19, with an empty build folder. ``make signoff DESIGN=hunan_pce
SIGNOFF_FLAGS=--record`` built and signed off hunan_pce, while
``make signoff-build DESIGN=hunan_pce8`` built hunan_pce8 beside it. Then,
one whole sign-off at a time, ``signoff run signoff/hunan_pce.toml
--release`` ran on hunan_pce's build, ``make signoff DESIGN=hunan_pce8
SIGNOFF_FLAGS=--record`` on hunan_pce8's, and ``signoff run
signoff/hunan_pce8.toml --release`` on the same build.

1 Repeatability
===============

The clean builds reproduced the layouts of the working tree byte for byte.
The final DEFs are given in the following table.

========== ======================== =======================================
Design     Final DEF sha256         Also built by
========== ======================== =======================================
hunan_pce  c2801bf7794d0cdd...      Runs r16, r17 and r19, and the working
                                    tree with the scripts of release 1.2.1
hunan_pce8 c845a794e35b4ef4...      Layout J of run r20, twice
========== ======================== =======================================

The equivalence proofs of hunan_pce8's synthesized, placed and routed
netlists against the RTL passed in the clone, and its abstract equals
views/hunan_pce8.lef.

2 hunan_pce
===========

``make signoff DESIGN=hunan_pce SIGNOFF_FLAGS=--record`` took 30 minutes
with the build. The sign-off command passed with 30 checks (the record
check does not apply to a run that writes the record), its figures equal
those already in runs/signoff.csv, and every project check passed::

  PASS  sign-off command      SIGNOFF PASS hunan_pce: 30 passed; not applicable: frozen, antenna, levels, record
  PASS  hunan_pce/floorplan
  PASS  hunan_pce/flavors
  PASS  hunan_pce/exceptions
  PASS  hunan_pce/clocks
  PASS  hunan_pce/scan
  PASS  hunan_pce/reset-sync
  PASS  hunan_pce/views
  MAKE SIGNOFF PASS hunan_pce

``signoff run signoff/hunan_pce.toml --release`` on that build took 20
minutes and ended as follows, with nothing open::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 111 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_symbol_period_cycles=7438 synth_cells=50531 die_area_um2=67089 core_area_um2=65844
           cell_area_um2=10179 wire_length_um=5.7235e+05 power_mw=54.931 period_ns=1
           setup_slack_ns=0.001253 hold_slack_ns=0.003218
  SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels

The figures are those of release 1.1. The views read-back gave 37 passed
and 0 failed, with the mN_axis_tready setup arcs up to 4.76 ps late, as in
run r16.

3 hunan_pce8
============

``make signoff-build DESIGN=hunan_pce8`` built the design from RTL to GDS
and its views in 16 minutes beside hunan_pce's sign-off, and ``make
signoff DESIGN=hunan_pce8 SIGNOFF_FLAGS=--record`` then ran the sign-off
command and the project's checks in 22 minutes. The sign-off command
passed with 30 checks and wrote hunan_pce8's 15 figures to
runs/signoff.csv, where they replace those of layout E (run r18). Of the
project's checks, the floorplan check failed on the start utilization,
which signoff/pending lists, and the others passed::

  PASS  sign-off command      SIGNOFF PASS hunan_pce8: 30 passed; not applicable: frozen, antenna, levels, record
  OPEN  hunan_pce8/floorplan pending: start utilization 53.09% against the specification's 52% ...
  PASS  hunan_pce8/flavors
  PASS  hunan_pce8/exceptions
  PASS  hunan_pce8/clocks
  PASS  hunan_pce8/scan
  PASS  hunan_pce8/reset-sync
  PASS  hunan_pce8/views
  MAKE SIGNOFF OPEN hunan_pce8: 1 open, all on the pending list

``signoff run signoff/hunan_pce8.toml --release`` on that build took 27
minutes and ended as follows, with nothing open::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 147 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_symbol_period_cycles=7065 synth_cells=60072 die_area_um2=73651 core_area_um2=72346
           cell_area_um2=11834 wire_length_um=6.2234e+05 power_mw=61.92 period_ns=1
           setup_slack_ns=0.002419 hold_slack_ns=0.002207
  SIGNOFF PASS hunan_pce8: 31 passed; not applicable: frozen, antenna, levels

The figures of hunan_pce8 against release 1.2 are given in the following
table.

================================== ============= =============
Figure                             Release 1.2   Release 1.2.1
================================== ============= =============
Synthesized cells                  54,112        60,072
Standard-cell area, um2            10,937        11,834
Start utilization                  52.05%        53.09%
Setup at SS, sync_in, ps           +0.88         +2.42
Hold at SS, sync_in, ps            +2.22         +2.21
Hold at FF, ps                     +5.0          +6.6
clk_core insertion at SS, ps       334.9         344.0
clk_core skew at SS, ps            76.6          68.6
Crossing skew at SS, ps            73.3          62.8
IR drop, VDD and VSS               1.08%, 1.01%  0.89%, 1.01%
SLVT share                         12.60%        10.53%
Power at TT, mW                    60.2          61.9
Worst model arc, setup at SS, ps   +6.40         +0.01
================================== ============= =============

The sign-off command's DRC ran the default draw of 155 of the die's 775
windows and passed. Three more draws ran on the same build afterwards,
side by side, each with ``signoff run signoff/hunan_pce8.toml --only drc
--seed N``. Their verdicts are given in the following table.

====== ======= ======= ========
Seed   Verdict Windows Seconds
====== ======= ======= ========
1      PASS    155     (release run)
2      PASS    155     1,264
3      PASS    155     1,250
4      PASS    155     1,263
====== ======= ======= ========

4 Not run
=========

The DRC draws with seeds 5 to 9, which release 1.2 ran on its layout,
were not run on layout J, and the windows that the four draws share were
not counted. The CI run on commit 5833d1f ran while the hunan_pce release
sign-off ran beside it, and took 16.6 minutes.
