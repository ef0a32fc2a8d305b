.. ==========================================================================
.. r08_signoff_pass.rst    Clock trees, grid vias and sync window closed
.. ==========================================================================

=================================================
r08 Matched clock trees, clean grid, signed off
=================================================

Run r07 left three misses: DRC in five rules of the power grid, the skew
between clocks at crossing registers (123 ps at SS, limit 80) with clk_d2
insertion 0.5 ps over its limit, and a sync_in window of a few ps whose
position the flow could not predict. This run records the fixes and the
whole sign-off of ``make signoff`` from a clean checkout.

1 Causes and fixes
==================

The M6.W.2 and V7.M7.EN.1 markers came from the macro grids' M5-to-M8 via
stacks. Each stack filled the 1.6 um M8 strap with 20 rows of cuts, so its
M6 pad was 1.5 um tall (limit 0.64), and the kit's M7-to-M8 via rule leaves
no M7 around its cuts, so the end cuts of the 21-row M7-to-M8 array had
none. The stacks now have six rows, which makes the M6 pad 0.44 um and
gives each via of the stack as many rows. The V8 and M8 markers came from
beam 4's macro grid, whose M8 strap ran on to the far edge of an M9 strap
and covered the first rail stacks of the rows beyond the halo. Rail stacks
under a macro grid's M8 strap are now removed after the grid is built (60
on VDD).

The divided clocks pass the divider, a clock buffer and a second mux. The
buffers, inverters and clock gates of both divided trees are now SLVT and
the clock gates ICGx5, which brought clk_d2 from 94 ps to 48 ps behind the
core mean at SS. A delay at the core root was not used, because it narrows
the sync_in window.

The sync_in window at SS is about 8 ps wide (setup and hold slack added),
because the timer gives no credit for the tree that the reference
register shares with the capture flop. The ECO stage picks the flavours
of the two sync buffers. It timed them with all corners loaded, which
picks another reference register than sign-off does, and then on the
router's own extraction, whose net capacitances are 16% above those of
the OpenROAD extraction that sign-off makes. Its choice missed setup by
2.7 ps at sign-off (first run below). The ECO now times each corner and
mode in an OpenROAD session of its own on the routed DEF, which gave
sign-off's figures to the ps on the same layout (+0.531 ps setup, +7.831
ps hold). In shift mode scan_clk is now delayed into the divided trees
until they are level with the core tree or one stage behind, so that the
shift mean no longer takes hold slack from the window.

2 Runs
======

Four whole sign-off runs were made. The first two ran on copies of the
final DEF and GDS of layout runs in the working tree: the first with the
new grid and divided trees and the old ECO stage, the second with the
per-corner ECO sessions on the router's extraction. The last two are
``make signoff SIGNOFF_FLAGS=--record`` on clean clones, which rebuilt
synthesis, layout, GDS, both equivalence proofs and the project checks.
In the first clean build the sign-off command passed, but two project
scripts failed on the routed layout: the floorplan check did not follow
the scan outputs through their port buffers and repair inverters, and the
verdict script did not accept the command's passing line, which names the
design after SIGNOFF PASS. Both were fixed, and the second clean build is
the one recorded in runs/signoff.csv. The lock was not compared in the
clean builds, since a clean clone has no copy of the locked limits beside
it. It was compared and passed in the first two runs.

========================================= ======== ======== ============
Figure                                    r07      First    Clean build
========================================= ======== ======== ============
Verdict                                   FAIL     FAIL     PASS
Failing checks                            drc      slack    none
Setup slack, func SS, sync_in (ps)        +0.1     -2.7     +2.4
Hold slack, func SS, sync_in (ps)         --       +11.4    +5.6
Worst hold slack, any corner (ps)         +6.3     +3.9     +5.6
Static IR drop, worst rail (%)            1.18     --       1.12
DRC markers beyond stock blocks           138      0        0
Skew between clocks, SS, clock script     123.0    77.2     75.7
clk_d2 insertion, SS, clock script        420.5    364.3    365.2
Power, workload at TT (mW)                60.9     60.8     61.0
Cell area (um2)                           11,568   11,319   11,343
========================================= ======== ======== ============

The second run failed only the record check, whose figures it was not
asked to write. Its sync_in slacks at SS were +0.5 ps of setup and +7.8
ps of hold, which the OpenROAD sessions then reproduced.

Lines of the sign-off report of the clean build::

  PASS  slack        42 of 42 items passed
        setup/func/SS  0.00236 ns, sync_in to u_clocks.sync_capture$_DFF_P_/D
        hold/func/SS   0.005645 ns, sync_in to u_clocks.sync_capture$_DFF_P_/D
        hold/func/FF   0.005673 ns, u_scheduler.grant_start[14]$_DFF_P_/QN to
                       g_beam[4].u_write_queue.write_index[8]$_DFFE_PP_/SI
  PASS  ir           drop/VSS 1.1231 % (at most 3), 7.86 mV
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 140 of the die's 696 windows; --seed draws others
  SIGNOFF PASS hunan_pce: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record

The project's checks on the same layout::

  PASS  floorplan        62 checks, utilization at floorplan 52.00%
  PASS  flavors          SLVT share 9.75%, at most 25.0%
  PASS  clocks           all six corner and mode cases
  PASS  scan             16 chains shifted through the routed netlist
  PASS  reset-sync       both orders of reset and sync, from X
  MAKE SIGNOFF PASS

The clock script's figures on the routed layout are given in the
following table, in ps.

====================================== ======== ======== ========
Figure (func mode)                     SS       TT       FF
====================================== ======== ======== ========
clk_core insertion                     313.9    238.3    195.6
clk_core skew                          68.1     51.7     42.1
clk_d2 insertion                       365.2    279.3    233.6
clk_d4 insertion                       370.3    286.1    240.9
Skew between clocks at crossings       75.7     62.6     56.9
====================================== ======== ======== ========

3 Weaknesses and what was not run
=================================

- The crossing skew at SS is 75.7 ps against 80. Its worst pair is the
  lane output queue's write pointer (clk_core) and the output port's read
  pointer (clk_d4), whose tree spans the die to the east edge.
- The sync_in window leaves +2.4 ps of setup at SS. Its width is set by
  the on-chip variation of two clock paths of about 290 ps. A change of
  the core tree that adds delay narrows it further.
- An attempt to move the core registers at the crossings behind a leaf
  buffer of their own was dropped. The buffers added up to 50 ps on large
  leaves, which broke the 80 ps skew limit within clk_core (93.1 ps).
- DRC runs on 140 of the die's 696 windows in each draw. After the clean
  build, ``signoff run --only drc`` was run on its layout with
  ``--seed 2`` and ``--seed 3``, and both passed. How far the three draws
  overlap was not counted, so part of the die is still unchecked.
- The four mutant survivors of run r06 remain. Each changes timing only
  within the bounds that the interface document gives (reset release
  within 48 cycles, tvalid falling within 12, the restart gap of at most
  10), so no test at the ports that keeps to the specification sees them.
- Capture mode (scan_mode 1, scan_en 0) is not timed, as the
  specification states, and flat timing across a hierarchy does not
  apply to this one-level block.

.. image:: r08_final.png
   :alt: Routed hunan_pce of the clean build
