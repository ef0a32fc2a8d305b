.. ==========================================================================
.. r06_mutants.rst    Coverage and mutants of the RTL bench
.. ==========================================================================

=====================================
r06 Coverage and mutant survivors
=====================================

The twelve bench runs cover 761 of 761 RTL lines and 445 of 445 branches,
with no exclusion. In the default draw of mutants the bench caught 27 of 30
over all modules and 17 of 20 in control logic, with six survivors. Directed
checks were then added to the stall, ecc and early runs: the round-robin
grant order seen at the outputs, every syndrome class of the decoder on every
beam and lane, no output from unwritten sets, the drop of a fifth live
symbol start, and the overwrite guard of a stalled lane.

============ ========= =========
Draw         Before    After
============ ========= =========
All modules  27 of 30  27 of 30
Control      17 of 20  19 of 20
============ ========= =========

Four survivors of the default draw remain. Each changes only what the
specification leaves free, or nothing at the ports.

========== ============================================================ ============================================================
Mutant     Change                                                       Why no port shows it
========== ============================================================ ============================================================
2          Lane 3 sets rd_en one cycle later at a start                 The restart gap grows from 1 to 2 cycles, inside the 10 allowed
5          First stage of the core reset synchronizer never set         The reset releases one cycle earlier, inside the 48-cycle bound
14         d4_port_en loaded in every cycle, not only after phase 0     tvalid falls 4 cycles after a reset instead of 8, inside 12. Only the RTL assertion on the crossing sees it, and mutant runs leave assertions out
106        Lane pipeline valid bits not cleared by reset                The read enable clears at once, and the pipeline empties in 6 cycles of a reset that lasts at least 16
========== ============================================================ ============================================================

Two further draws (seeds 2 and 3) were run as a review of the bench. Their
survivors after the new checks are a scan-mode clock mux select, which the
functional bench never sets, two changes to the clk_d2 reset synchronizer
that only move the release earlier, and an inverted core_phase[0], which
moves the loading cycles of the crossing registers and shows in zero-delay
simulation only through the RTL assertions.
