.. ==========================================================================
.. r01_synthesis_size.rst    First full synthesis at seven and eight beams
.. ==========================================================================

=====================================
r01 First synthesis and NUM_BEAMS
=====================================

The first synthesis of the whole RTL, at 1.0 GHz at SS with registers kept
and flops restricted to those with a scan twin, was run at both sizes that
the specification accepts. The sizing rule keeps eight beams unless that
count lies further from 50,000 than the count at seven.

========== ========= ======== ========================= =======
NUM_BEAMS  Cells     Flops    Area with macros (um2)    SLVT
========== ========= ======== ========================= =======
8          62,256    16,284   36,851                    6.8%
7          59,119    15,138   --                        --
========== ========= ======== ========================= =======

Both counts lie above the plan's estimate of 48,400. About 10,700 to
13,000 of the cells are inverters behind the QN-only flops, which keep their
polarity for the equivalence proof, and the scheduler came out at 10,600
cells against 4,000 planned. Eight beams lie 12,256 from 50,000 and seven
lie 9,119 from it, so NUM_BEAMS is 7.

A second synthesis after the input port learned to drop packets for a
missing beam gave 62,419 cells at 8 beams and 58,327 at 7, with the same
outcome. The outline was derived from that 7-beam netlist (record r03).

What was not done: no synthesis at higher effort was kept. One trial at
8 beams gave 60,382 cells but missed the clock by 144 ps before layout.
