.. ==========================================================================
.. r04_idle_lanes.rst    Idle lanes first in the grant
.. ==========================================================================

=====================================
r04 Lane grant and throughput
=====================================

At seven beams the sustained workload measured 8,506 clk_core cycles per
24 group symbols, inside the goal of 8,900 but far from the 7,450 that the
specification derives. Over cycles 20,549 to 46,000 some lane was idle in
14,001 of 25,451 cycles, and in 13,872 of those every ready group symbol was
on a beam that another lane held with a next grant. The grant went to the
lowest lane with a free next slot, so a lane still reading took the grant
and its beam, and the idle lane had nothing that it could take.

The scheduler now offers a grant to an idle lane first. Placement was run
again on the new netlist.

=============================== ========= =========
Figure                          Before    After
=============================== ========= =========
symbol_period_cycles (bench)    8,506     7,438
Netlist cells                   58,327    58,631
clk_core WNS at placement (ps)  -36.7     +0.1
=============================== ========= =========

The worst placed path is now the start-phase multiply in the lane's NCO
(next_dist to u_nco.product_low), with 0.1 ps to spare.
