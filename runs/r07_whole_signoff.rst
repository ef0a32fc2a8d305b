.. ==========================================================================
.. r07_whole_signoff.rst    First whole sign-off runs on the routed block
.. ==========================================================================

=====================================
r07 Whole sign-off on the routed GDS
=====================================

The layout stages were carried through the clock trees, global and
detailed routing, an ECO stage, fill and the GDS merge, and the whole
sign-off command was run twice, each on a copy of the final DEF and GDS
(``-D layout=``), in func and shift mode at SS, TT and FF.

The first run, on an earlier run of the routing stages, failed five
checks::

  FAIL  crossings  unlisted/func: rst_core_n (asynchronous) to u_resets.u_core_sync.u_stage2 ...
  FAIL  slack      hold/shift/SS: -0.006646 ns, sync_in to u_clocks.sync_capture$_DFF_P_/D
  FAIL  electrical port_buffers: 17 ports meet logic with no buffer or pad between
  FAIL  drc        5 rules, 136 markers
  ERROR record     runs/signoff.csv has no row for hunan_pce

The reset inputs were listed as reset crossings of their synchronizers.
The routing stages then buffered every port, repaired hold in shift mode
too and added the ECO stage. The second run, on the layout of the committed
scripts, gave::

  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  crossings    5 of 5 items passed
  FAIL  drc          3 of 8 items passed
  SIGNOFF FAIL hunan_pce (not signed off): 27 passed; failed: drc

=================================== ============ ============
Figure                              First run    Second run
=================================== ============ ============
Setup slack, func SS (ps)           +4.0         +0.1
Hold slack, func FF (ps)            +5.3         +6.3
Hold slack, shift SS (ps)           -6.6         +24.5
Clock arrival clk_core, SS (ps)     284          271
Clock arrival clk_d2 / clk_d4, SS   365 / 375    371 / 379
Utilization (%)                     54.6         54.7
Power, workload at TT (mW)          60.7         60.9
Static IR drop (%)                  1.12         1.18
DRC markers beyond stock            136          138
=================================== ============ ============

The five DRC rules that fail (M6.W.2 with 101 markers, V7.M7.EN.1 with 25,
V8.W.1 with 8, V8.S.1-2 with 2 and M8.L.1 with 2) stand in the pending list.
The V8 and M8 markers lie at one place of the power grid, near
(216.3, 126.1) um. The causes of the M6 and V7 markers were not diagnosed in
this run. The router's own checker still reports 90 markers after its last
round, while sign-off's routing check, which leaves out markers at the
checker's tile edges, finds none.

The second run was made with ``--record`` and wrote runs/signoff.csv. Of the
project's own checks, the scan shift through all 16 chains, the four-state
reset and sync run in both orders and the SLVT share (6.73%) passed on this
layout. The clock insertion and skew script, on its own extraction, passed
at FF and in shift mode, and failed in func mode at SS and TT::

  FAIL  clk_d2 insertion   420.5 ps at most 420, latest g_beam[1].u_write_queue.g_entry[0].mask[10]
  FAIL  skew between clocks at crossings -123.0 ps at most 80, g_beam[1].u_write_queue.g_entry[1].mask[30]
        (clk_d2, 386.0) to g_beam[1].u_write_queue.buf_wdata[30] (clk_core, 263.1)

The divided trees are not yet matched to the clk_core tree at the write
queues, and these misses stand in the pending list under the key clocks.

.. image:: r07_final.png
   :alt: Routed hunan_pce
