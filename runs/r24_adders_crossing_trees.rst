.. ==========================================================================
.. r24_adders_crossing_trees.rst    Port adders, crossing trees, A and B
.. ==========================================================================

=========================================================================
r24 Full adders split on port paths, crossing trees, revisions A and B
=========================================================================

This run replaced release 1.3's rule that left the full adder out of the
whole netlist of hunan_pce8 by a step that splits the adders on port paths
alone, found why the clk_d2 tree of that netlist came out late, fixed the
tree stage at that cause, and built revision A and revision B again on the
new netlist. The layout stages ran on 4 threads. Every figure below comes
from the working tree at the commits that landed with this record.

1 Full adders on port paths
===========================

The step ``scripts/port_adders.tcl`` (``make adders DESIGN=hunan_pce8``)
walks the synthesized netlist from each input through the logic to the
first register or macro, and back from each output to the last ones, and
splits every full adder that it meets. Synthesis keeps the full adder
again, so the netlist is release 1.1's at eight beams. Its report is given
in the following table.

======================================== ==================================
Item                                     Result
======================================== ==================================
Synthesized netlist                      54,121 cells, sha256 486171907b9f19bf...
Cells after the inputs, before outputs   1,626 and 1,082
Full adders on port paths                2, ``_082911_`` and ``_082914_`` (FAx1, RVT)
Split netlist                            54,127 cells, proved equal to the RTL
Start utilization at the floorplan       52.05% (53.09% in release 1.3)
======================================== ==================================

The model's setup arc of s_axis_tvalid against flat timing, on the
synthesized netlist with ideal clocks and no uncertainty, is given in the
following table in ps, as the step reports it.

=================== ========== ========== ============
Netlist             Flat       Model      Model - flat
=================== ========== ========== ============
As synthesized      318.22     307.12     -11.10
After the split     263.89     263.97     +0.08
=================== ========== ========== ============

The step's check (``make adders-check ADDERS_NETLIST=...``) failed on the
synthesized netlist, which keeps the two adders::

  Full adders on port paths          2
    _082911_                         FAx1_ASAP7_75t_R
    _082914_                         FAx1_ASAP7_75t_R
  FAIL  2 full adders on port paths

and passed on the split one. The first sign-off build of the split
netlist failed the layout's constraint-name gate: the new cells had taken
the names of their nets (``_082914__half_sum``), and the parasitics
reader took the inner nodes of those nets (``_082914__half_sum:6``) for
pins of the cells. The cells now have names of their own.

2 The clk_d2 tree at the crossing registers
===========================================

2.1 Cause
---------

Both netlists were built through the tree stage with release 1.3's
scripts: the new one (split adders) and release 1.3's own (no full
adder). Their clk_d2 trees are compared level by level in the following
table, from the clk_d2 mux to the registers, with the arrival at SS of
the outputs of each level by the tree stage's estimate.

===== ======================================= =======================================
Level New netlist                             Release 1.3's netlist
===== ======================================= =======================================
0-1   one buffer each, 166 and 216 ps          one buffer each, 171 and 210 ps
2     4 buffers, 250 to 260 ps                 2 buffers, 240 to 251 ps
3     5 buffers, 277 to 286 ps                 8 buffers, 272 to 296 ps
4     6 buffers, 310 to 315 ps                 12 buffers and 34 gates, 312 to 332 ps
5     15 buffers and 34 gates, 336 to 358 ps   117 buffers and 8 gates, 329 to 366 ps
6     115 buffers and 8 gates, 356 to 387 ps   140 buffers, 354 to 370 ps (registers)
7     94 buffers, 379 to 394 ps (registers)
===== ======================================= =======================================

The clk_d2 mux was reached at 146 and 152 ps on the two, and the core
trees stayed within 3 ps (330.0 and 327.0 ps mean). The builder, which
finds its own levels, branched the new netlist's clk_d2 tree later and
gave it one more level, so its mean came out 23.5 ps later (381.7 against
358.2 ps after the SLVT swap), and the write queues' clock gates, behind
which 584 of the 682 clk_d2-to-clk_core paths start, sat a level deeper.
The SLVT core trunk step then found the estimated crossing skew at 65.7
ps before any swap, beyond its bound of 57 ps, so it took no level, which
is why K's core trunk stayed LVT. Routed, that layout read 85.4 ps (run
r20). The same placement gave each tree its depth, and nothing in the
tree stage held the divided clocks to the core tree at the crossing
registers but that outcome. A trunk of three placed buffers from each mux
to the centre of its registers was tried first and made every tree
slower (clk_d2 mean 452 to 470 ps), because the centres of the three
clocks' registers lie far apart (x 200, 120 and 294 um), and was dropped.

2.2 Fix
-------

Three rules of the tree stage now set the arrival at the crossing
registers (the hunan_pce specification, section 13.5).

- The divided-level flops are SDFHx4 and the divided-clock buffers BUFx6f
  (both SLVT), which reached the divided muxes 17 to 19 ps sooner in a
  trial on the tree stage's database (151.6 to 134.2 ps for clk_d2).
- The clk_d2 registers on crossing paths, found on the ideal clocks, and
  the 40 clock gates in front of them leave the clk_d2 tree and get a
  tree of their own from the clk_d2 mux, delayed until they lag the
  clk_core mean by about 20 ps.
- The macro root buffer takes the size and flavour that leave the least
  macro lead at or above 58 ps, and the sync ECO keeps the clk_core skew
  from the earliest macro clock to the sync capture clock within 78 ps.
  A first layout with the first two rules alone read 82.4 ps of clk_core
  skew at SS, from the macro lead of 64.3 ps and the sync ECO's choice.

The first version of the crossing query took one path to each end and
found 685 registers. The review of section 5 of the design review (C8)
pointed out that a register launching only paths that are not the worst
to their end is missed, and the query now takes up to 256 unique paths to
each end, which found 5,657. Removing the crossing pins before the core
tree was built again changed the core tree (its mean went from 330.0 to
344.4 ps in one trial), since the builder times the data paths, so the
pins leave only after the core tree is built again.

2.3 Both netlists with the same scripts
---------------------------------------

Both netlists were built through the trees and routing with the same
scripts, the new one as hunan_pce8 (final DEF sha256 8af2efc8848f9672...)
and release 1.3's without the full adder in a build folder of its own
(``make DESIGN=hunan_pce8 BUILD=build/hunan_pce8_nofa
SYNTH_DONT_USE='FAx1_ASAP7*' gds``, final DEF 2a3c4a047426e8e1...), and
each was read by the project's clock check on its extracted final layout
(``make check-clocks CHECK_WIRES=extracted``). Built a second time, each
came out byte for byte. The tree stage's figures and the check's are
given in the following table, in ps.

============================================= ============ ===================
Figure                                        New netlist  Release 1.3's
============================================= ============ ===================
Crossing registers, gates, pins of their own  5,657, 40,   5,689, 40, 121
                                              121
Crossing tree lag behind the core mean        3.8, then    17.2, no delay
                                              17.6 with
                                              one delay
Core trunk levels made SLVT                   4            4
Worst crossing skew by the estimate           -53.1        -55.0
Skew between clocks at crossings, SS          -65.1        -65.7
Skew between clocks at crossings, TT          -50.6        -46.9 (to clk_d4)
Skew between clocks at crossings, FF          -44.5        +39.8 (to clk_d4)
clk_d2 launch and clk_core capture, SS        345.0, 279.9 332.1, 266.4
clk_d2 launch and clk_core capture, FF        223.5, 179.0 174.5, 214.2 (clk_core
                                                           launch, clk_d4
                                                           capture)
Insertion at SS: clk_core, clk_d2, clk_d4     326.0,       313.2, 374.1, 351.0
                                              377.3, 346.8
Insertion at FF: clk_core, clk_d2, clk_d4     208.0,       205.3, 241.5, 230.9
                                              248.9, 229.7
Skew within clk_core and clk_d2 at SS         63.8, 25.7   74.2, 25.8
============================================= ============ ===================

The spread between the two netlists is 0.6 ps at SS and 4.7 ps at FF,
against 19 ps (85.4 and 66.4 ps) before. Both meet the 80 ps at SS, TT and
FF. The worst crossing at SS is a write queue entry of clk_d2 to its
buf_wdata register of clk_core on both. The figures of the new netlist are
those of its final layout, whose cells took the names of section 1; a
layout of the same netlist before that rename read 60.7 ps at SS and 40.4
ps at FF.

3 Revision A rebuilt
====================

hunan_pce8 was built on the new netlist with the spares of section 14 of
the specification, through scan, the trees, routing, the ECO stage, the
GDS and the views, and signed off in the working tree with ``make signoff
DESIGN=hunan_pce8``. The sign-off command passed every check but rebuilt,
which compares the committed abstract, since the pin placer placed the
pins for the new netlist; the abstract was then committed. The project's
checks all passed: floorplan (start utilization 52.05%), flavours (SLVT
8.59%), exceptions, clocks, scan shift through all 16 chains, reset and
sync in both orders, and the views read-back (37 passed, 0 failed). So the
floorplan row of hunan_pce8 came off signoff/pending. The cost against
release 1.3 is given in the following table (release 1.3 from run r22).

===================================== ================= =================
Figure                                Release 1.3       Release 1.4
===================================== ================= =================
Cells at synthesis                    60,081            54,121, and
                                                        54,127 split
Placed cells                          67,962            62,411
Start utilization                     53.09%            52.05%
Cell area (um2)                       11,778.6          11,030.8
Power at TT, workload (mW)            61.53             60.24
Setup at SS, sync_in (ps)             +3.38             +2.82
Hold at SS, sync_in (ps)              +3.01             +2.59
sync_in window at SS (ps)             6.4               5.4
Hold at FF, func and shift (ps)       +6.26 and +5.69   +1.57 and +1.57
Insertion at SS, clk_core             331.9             326.0
Insertion at SS, clk_d2 and clk_d4    379.6 and 365.9   377.3 and 346.8
Skew at SS, clk_core and clk_d2       72.5 and 31.1     63.8 and 25.7
Skew at crossings, SS and FF          66.4 and 47.5     65.1 and 44.5
SLVT share of the routed cells        5.11%             8.59%
Static IR drop, VDD and VSS           1.09% and 1.11%   1.26% and 1.52%
===================================== ================= =================

The worst hold at FF is now at the context macro's pins, +1.57 ps, where
release 1.3 left +6.26 ps, since the macro lead came out at 58.1 ps at the
tree stage against 64 to 72 ps before the macro root was sized. The SLVT
share rose with the four SLVT trunk levels and the divider cells. The
sync ECO chose an SLVT BUFx2 on the data and RVT, LVT and LVT flavours on
the three capture clock buffers, 2.59 ps on the nearer side by its
sessions.

.. image:: r24_hunan_pce8_final.png
   :alt: Routed hunan_pce8 of release 1.4
   :width: 550

The picture is the routed layout (``make route-picture DESIGN=hunan_pce8``).

4 Revision B made again
=======================

eco/patch.tcl records the sha256 of the new final DEF (8af2efc8...). The
derivation found the synthesized netlists of the two revisions, both with
the full adder, to differ at the four tuser[6] registers alone (``differ.sh:
4 compare points differ``). The ECO's route stage first failed:

::

  pass 1: ECO check: 3 markers, 1 nets to change: 1 routed again (_032916_), 0 branched from another pin ()
  pass 2: ECO check: 5 markers, 0 nets to change: 0 routed again (), 0 branched from another pin ()
  ECO: markers remain, and no net of them may change

The five markers of pass 2 were end-of-line spacing on M2 between
``_032916_``, which pass 2 had routed again, and the kept wires of the
extended net ``net3972``. Both are nets that the ECO routes, so the check
left them out and counted no net to change. A marker whose nets are all
the ECO's own now moves the extended net's branch to its next old pin,
and the stage ended clean in three passes (pass 3: 0 markers). The
sign-off of revision B (``make signoff DESIGN=hunan_pce8_b``) passed every
check but rebuilt, as for revision A, and the frozen check gave the
following figures.

==================================== ==========================================
Figure                               hunan_pce8_b against hunan_pce8
==================================== ==========================================
cells_added, removed, resized, moved 0, 0, 0, 0
nets_rerouted                        27 (29 in release 1.3)
Unchanged                            ports, pins, pin order, outline, placement,
                                     base layers, clock tree, V3 to V9, M4 to M9
Masks changed                        M1, V1, M2, V2, M3 (routes on M2 and M3 and
                                     vias at the cell pins)
Setup and hold at SS, sync_in (ps)   +2.35 and +2.13, a window of 4.5
Hold at FF (ps)                      +1.57, at the context macro as on A
==================================== ==========================================

equiv and rtl passed on the ECO's netlist, and B meets every target in
func and shift at SS, TT and FF. Its abstract has the same 1,759 pin
blocks as hunan_pce8's, and is committed.

5 The route stage's failure on held nets
========================================

``make eco-plant-test DESIGN=hunan_pce8_b`` builds revision B in a folder
of its own with ``ECO_PLANT=tests/eco/plant_marker.py``, which copies an
M4 wire of one held net into another in each spliced DEF before its check.
The stage failed as it must:

::

  planted the M4 wire of _000001_ ( 266121 46284 ) ( 268461 * ) into _000002_
  pass 3: ECO check: 5 markers, 0 nets to change: 0 routed again (), 0 branched from another pin ()
  ECO: markers remain, and no net of them may change
  PASS  the route stage failed on the planted short

6 Lane pipeline probe
=====================

Mutant 109, a lost reset of lane 3's pipeline valid bits, survives the
sign-off command's mutants at eight beams (106 at seven). No port shows
it: the reset lasts at least 16 core cycles, the pipeline drains in 7, and
its stray stores go to the word that the first beat after the reset
writes. The extra bench now binds a probe into every lane, and
``+test=pipeline`` resets the block until every lane has met a reset with
beats in flight. ``make bench-pipeline`` passes on the RTL of all three
designs, and on the mutant's RTL (lane 3's reset condition made false) it
failed with ``BENCH FAIL pipeline: lane 3 pipeline valid bits are xxxxxx
after a reset edge (12500)``. The sign-off command's mutants run a flat
netlist, in which the probe binds to nothing, so the plusarg is not among
the sign-off configuration's extra benches, and mutant 109 still survives
there (30 of 30 and 19 of 20 at eight beams).

7 Not run
=========

- No DRC draw beyond the sign-off command's default ran on the new
  layouts.
- Only two netlists were built to show the crossing skew's spread.
- The tree stage's crossing query was not compared against the register
  table of the exception check.
