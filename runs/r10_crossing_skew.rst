.. ==========================================================================
.. r10_crossing_skew.rst    Crossing skew and the sync window at their cause
.. ==========================================================================

====================================================
r10 Crossing skew and the sync window at their cause
====================================================

Run r08 left 4.3 ps of the 80 ps skew limit between clocks at crossing
registers at SS (75.7 ps, lane output queue write pointer on clk_core to
output port read pointer on clk_d4) and a sync_in window of 8 ps (+2.4 ps
setup, +5.6 ps hold). This run looked for the cause of both in the trees
of the r08 layout, tried one change at the clock tree stage, judged it at
global route and on the extracted layout, and did not keep it.

1 Cause
=======

The clk_core pin is on the west edge, and the clock muxes, the dividers
and the roots of all three trees lie beside it, so every tree crosses the
die. The full clock paths of the worst crossing pair at SS, from the r08
layout with extracted parasitics, are given in the following table (late
arrivals, ps).

=========================== ======== =========================================
Point                       Arrival  Note
=========================== ======== =========================================
clk_core mux output         37       Root of the core tree and the dividers
clk_d4 divider output       99       SLVT flop, clock to QN
clk_d4 mux output           158      Inverter, clock buffer and mux
oq_wptr clock (clk_core)    291      Eight levels of LVT buffers
oq_rptr clock (clk_d4)      370      Seven levels of SLVT buffers
=========================== ======== =========================================

The divided clocks leave their muxes about 120 ps after the core clock. The
SLVT divided trees win back about 50 ps on the LVT core tree, and 70 to
80 ps of skew remain at the crossing registers in both directions: the
write queue entries (clk_d2) to buf_wdata (clk_core) lie within 2 ps of
the output queue pair. The clk_d4 tree was built together with the clk_d2
tree as one tree of scan_clk, and its trunk runs from the west edge to
x = 279 um and back to the output ports at x = 214 um.

The sync_in window is set by the on-chip variation of two clk_core paths
of about 290 ps (specification section 8.5). A lower core insertion
widens it by about 0.2 ps for each ps, but moves the core clock away from
the divided clocks by the same amount, so the crossing skew grows by it.
Both margins trade against each other through the core tree, with 4.3 ps
of skew margin to spend.

2 Change tried
==============

The clk_d4 tree was built again on its own after the core tree, at its
own least latency, so that its 566 registers on the east edge are reached
without the shared trunk. The clk_d2 tree was also rebuilt on its own in
two further trials. The trials ran from the r08 detailed placement to global
route, and the first to GDS, with the flow otherwise unchanged.

The crossing table of the global route stage at SS, with estimated wires,
is given in the following table (ps, most negative and most positive skew
over the crossing endpoints of each direction).

======================== ======== ======== ========= ========= ========
Trees                    d2 mean  d4 mean  d2 to     core to   Worst
                                           core      d4
======================== ======== ======== ========= ========= ========
r08, clk_d2 and clk_d4   349.5    367.2    -68.1     84.2      85.3
together
clk_d4 on its own        349.6    363.3    -69.5     73.5      75.3
clk_d2 and clk_d4 each   355.0    356.7    -78.0     66.2      78.0
on its own
clk_d2 with its 28       392.3    373.7    -131.5    85.8      131.5
gated nets, and clk_d4,
each on its own
======================== ======== ======== ========= ========= ========

Rebuilt on its own, the clk_d2 tree kept the branches behind its clock
gates as they were built for the old trunk, and its spread grew from 18 to
28 ps. With the 28 nets behind its gates listed too, the gated branches
were built again but not balanced against the rest, and the spread grew to
88 ps. Only the clk_d4 trial went on to GDS. The clock script on its
extracted layout gave the following figures.

============================================= ========== ============
Figure                                        r08        clk_d4 alone
============================================= ========== ============
Skew between clocks at crossings, SS          75.7       76.8
Skew between clocks at crossings, FF          56.9       59.2
clk_d4 insertion, SS                          370.3      364.6
clk_d4 skew, SS                               11.3       6.8
Sync capture pair, nearer side (ECO stage)    2.00       2.04
============================================= ========== ============

::

  PASS  skew between clocks at crossings -76.8 ps at most 80 over 23150 paths,
        g_beam[1].u_write_queue.g_entry[3].data[5]$_DFF_P_/CLK (clk_d2, 336.3)
        to g_beam[1].u_write_queue.buf_wdata[5]$_DFF_P_/CLK (clk_core, 259.6)

The clk_d4 crossings improved by about 6 ps, but the worst pair moved to
the clk_d2 crossings, which the new placement of the tree made 1 ps worse.
The change was not kept, and the flow builds the r08 trees.

3 Open
======

The crossing skew stays at 75.7 ps against 80 at SS, and the sync_in
window at 8 ps, both listed as weaknesses. Closing the gap at its cause
needs the divided clocks to leave the root earlier, which the divider and
its clock buffer and mux, fixed in the RTL, do not allow, or a lower
clk_d2 tree with its gated branches balanced again, which the tree builder
did not give when the gated nets were listed. No whole
sign-off run was made of the clk_d4 trial, since the clock script already
showed no gain.
