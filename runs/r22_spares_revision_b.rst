.. ==========================================================================
.. r22_spares_revision_b.rst    Spare cells in hunan_pce8, and revision B
.. ==========================================================================

=====================================================================
r22 Spare cells in hunan_pce8, and revision B by a metal-only ECO
=====================================================================

This run built hunan_pce8 (revision A) again with the spare cells of the
hunan_pce specification, section 14, and made hunan_pce8_b (revision B,
section 15) from its routed layout by the metal-only ECO of
``flow/eco_b.mk``. Both were signed off in the working tree with ``make
signoff DESIGN=NAME``. The layout stages ran on 4 threads, and the ECO's
sessions on 4.

1 Revision A with spares
========================

1.1 Layout
----------

The spare stage runs after global placement (``flow/spares.tcl``). The
stages from it to the GDS took 11 minutes. The stage before it, global
placement, did not run again, since its inputs did not change. A second
build of every stage from the floorplan, after the layout settings took
the name hunan_pce8_b, gave the same final DEF byte for byte (sha256
7b8f994722fae0d2...). hunan_pce, whose stage scripts changed too, was
built again from the floorplan and gave its final DEF of release 1.1 byte
for byte (c2801bf7794d0cdd...).

The final stage counted the spares by master (``reports/spares.txt``):

=========== ===== =========== =====
Cell        Count Cell        Count
=========== ===== =========== =====
NAND2xp5    40    AO22x1      10
NOR2xp33    10    SDFHx1      29
INVx1       89    TIELOx1     20
BUFx2       20    TIEHIx1     20
=========== ===== =========== =====

All 238 kept their kind and size in LVT. Each cluster came out within 3
um by 2 um of cells after legalization. The beam clusters stand in the
lowest rows of the north strip (y 204.1 to 204.9 um), over the channel or
column that their macro's pins face. Lane 2's cluster stands in the
channel between the macros of beams 5 and 6 (x 236.4 to 238.5 um, y 123.9
to 125.6 um), beside the lane's register nearest the centroid of its
registers; the other lanes' stand in the south strip. The placer's tie
repair left the 20 marked tie-lows and their nets as they were, with
RSZ-9918 saying so. The scan stitching put the 29 spare flops in the
chains of their clocks, none at a head, and the longest chain holds 1,057
flops.

.. image:: r22_hunan_pce8_final.png
   :alt: Routed hunan_pce8 with spare cells
   :width: 550

The picture is the routed layout with its M5 and M8 straps (``make
route-picture DESIGN=hunan_pce8``). The same script on hunan_pce8_b's
final DEF gave a byte-identical picture.

1.2 Sign-off
------------

``make signoff DESIGN=hunan_pce8`` gave SIGNOFF PASS with 31 checks passed
(frozen, antenna and levels not applicable), and MAKE SIGNOFF OPEN: the
project's checks passed but the floorplan check's start utilization,
53.09% against 52.5%, which signoff/pending lists since run r20. An
excerpt of its verdict::

  PASS  sign-off command      SIGNOFF PASS hunan_pce8: 31 passed; not applicable: frozen, antenna, levels
  OPEN  hunan_pce8/floorplan pending: start utilization 53.09% against the specification's 52% ...
  PASS  hunan_pce8/flavors
  PASS  hunan_pce8/exceptions
  PASS  hunan_pce8/clocks
  PASS  hunan_pce8/scan
  PASS  hunan_pce8/reset-sync
  PASS  hunan_pce8/views

Structure passed its 6 items with no allow entry, and slack (42 items)
and constrained (19 items) passed with no case analysis on the spare
flops' tied D pins. The views read back with 37 passed and 0 failed,
every setup and hold arc within 0.01 ps.

1.3 What the spares cost
------------------------

The figures against layout J of release 1.2.1 (run r21) are given in the
following table. They come from the sign-off command's report and the
project's clock check on extracted parasitics.

=================================== ============= ==============
Figure                              Release 1.2.1 With spares
=================================== ============= ==============
Spare cells, spare area             0             238, 21.9 um2
Cells placed by the final layout    --            67,962
Cell area read by sign-off, um2     11,833.8      11,778.6
Power at the workload (TT), mW      61.92         61.53
Setup slack at SS, ps (sync_in)     +2.42         +3.38
Hold slack at SS, ps (sync_in)      +2.21         +3.01
clk_core insertion at SS, ps        344.0         331.9
clk_core skew at SS, ps             68.6          72.5
clk_d2 insertion and skew, SS, ps   394, 29.3     379.6, 31.1
clk_d4 insertion and skew, SS, ps   373, 5.1      365.9, 11.4
Skew between clocks at crossings    62.8          66.4
SLVT share (flavour check)          10.53%        5.11%
Static IR drop, VDD and VSS         0.89%, 1.01%  1.09%, 1.11%
=================================== ============= ==============

The stages after global placement all ran again, so repair, the trees
and the sync ECO's choices differ from layout J's; the differences are
not the spares' cost alone. The sync ECO chose an SLVT BUFx4f as the port
buffer and LVT, LVT and RVT for the three capture clock buffers, for 3.00
ps on the nearer side by its own sessions. The hold ECO swapped no
register.

2 Revision B
============

2.1 Testbench and RTL checks
----------------------------

Revision B's testbench and model are copies of the locked ones (design
review, section 4.1). ``diff tb/hunan_pce_tb.sv tb/hunan_pce_b_tb.sv``
gives 4 lines out and 416 in (names, the case counts and the runs of the
held flag), and the model's diff is its header and these lines::

  >         end
  >         // Uncorrectable flag held to the last beat
  >         if (b > 0) begin
  >           symbol.flags[b][1] = symbol.flags[b][1] | symbol.flags[b - 1][1];

The sign-off of hunan_pce8_b below ran lock, design, bench, coverage and
mutants with that testbench.

2.2 Derivation
--------------

``make eco-derive DESIGN=hunan_pce8_b`` compared the synthesized netlists
of the two revisions point by point. The two held 16,474 stores each and
34,733 compare points, and differed at four:

::

  g_lane[0].u_output_port.tuser[6]$_DFFE_PP_:data
  g_lane[1].u_output_port.tuser[6]$_DFFE_PP_:data
  g_lane[2].u_output_port.tuser[6]$_DFFE_PP_:data
  g_lane[3].u_output_port.tuser[6]$_DFFE_PP_:data

These are the registers that eco/patch.tcl names, and the check passed.
Given a list with tuser[5] in place of tuser[6] it failed, naming both
lists. ``scripts/splice_routes.py`` refused a list of nets that named a
net missing from both DEFs, and a branch whose net was not an extended
one. The patch stage, given layout J's final DEF (sha256 c845a794...),
stopped on its sha256. The route stage with ``ECO_PASSES=1`` stopped with
"markers remain after 1 passes" and left no eco.def; the stage run again
with four passes gave the same eco.def byte for byte, and the final stage
did not run again.

2.3 Patch and routes
--------------------

The patch applied to revision A's final DEF (sha256 7b8f994722fae0d2...,
as eco/patch.tcl records) and changed 29 nets: 9 new, 8 rerouted (the
four n6 nets and the four clusters' tie-low nets) and 12 extended. The
connections it made are in the specification, section 15.3. No cell was
added, removed, resized, moved or turned.

The first ECO routes reached a clean layout through these steps, each
judged by the frozen check of the sign-off command:

1. Nets routed again whole on M2 to M5, with the tie-high on B2. The
   reset net of lane 0 met an end-of-line rule at an old pin that the
   router could not mend among fixed neighbours (3 markers), and the
   frozen check counted the four tie-highs as added cells (cells_added
   4). B2 now takes n6, as B1 does.
2. Nets that only gain pins keep their wires and get a branch, and the
   check of the spliced DEF names neighbours to route again or branches
   to move. Two passes left no marker. With routes on M2 to M5 the masks
   M1 to M5 changed (nine), and on M2 to M4, M1 to M4 (seven).
3. Routes on M2 and M3. A neighbour routed again lost its VIA34, which
   changed V3 and M4, so a net that is routed again must now have no
   wires on V3 or above.

The final build's passes were::

  pass 1: ECO check: 10 markers, 3 nets to change: 0 routed again (), 3 branched from another pin (net1706 net4735 port_read_520)
  pass 2: ECO check: 0 markers, 0 nets to change: 0 routed again (), 0 branched from another pin ()

The whole ECO, from the derivation to the GDS, took under a minute. The
final stage's router check read 0 markers, and its timing on the
extracted layout equalled revision A's (+1.34 ps setup and +1.98 ps hold
by its own estimate).

2.4 Sign-off
------------

The frozen check read::

  PASS  frozen       20 of 20 items passed
        pass layer/V3 ... pass layer/V9: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29

A run of the same check with every layer listed showed M1, V1, M2, V2 and
M3 changed, by the new and removed VIA12 and VIA23 and the M2 and M3
wires. Five of the 18 metal and via masks change.

``make signoff DESIGN=hunan_pce8_b`` ran the whole sign-off and the
project's checks. The sign-off command passed 31 checks and failed one,
record, since runs/signoff.csv had no row for hunan_pce8_b yet; the
release run of run r23 writes it. Of the project's checks, flavours,
exceptions, scan, reset-sync and views passed, and floorplan failed on
the start utilization, which signoff/pending now lists for hunan_pce8_b
too. The clocks check failed to start: its six cases ran side by side,
and two of them remade revision A's build at once, which raced on a
stamp of its synthesis. The rule now makes revision A's synthesized
netlist through the same make as its layout, and the clocks check, run
again alone, passed all 66 items of its six cases. An excerpt of the sign-off::

  PASS  frozen       20 of 20 items passed, 270 s
  PASS  equiv        6 of 6 items passed, 374 s
  PASS  slack        42 of 42 items passed, 535 s
  PASS  bench        16 of 16 items passed, 630 s
  PASS  rtl          7 of 7 items passed, 1830 s
  PASS  drc          3 of 3 items passed, 2230 s
  PASS  mutants      2 of 2 items passed, 2297 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for hunan_pce8_b: run once with --record, and commit it

The figures of hunan_pce8_b equal those of hunan_pce8 but for the sync_in
window and the cells that synthesis gives, as the following table shows.

=================================== ===================== =====================
Figure                              hunan_pce8            hunan_pce8_b
=================================== ===================== =====================
Synthesized cells (sign-off)        60,072                60,136
Cells placed                        67,962                67,962
Cell area, um2                      11,778.6              11,778.6
Power at the workload (TT), mW      61.53                 61.53
Setup and hold at SS (sync_in), ps  +3.38, +3.01          +2.25, +1.91
Hold at FF, func and shift, ps      +6.26, +5.69          +6.26, +5.67
Clock insertion and skews           Section 1.3           The same to 0.1 ps
IR drop, VDD and VSS                1.09%, 1.11%          1.09%, 1.11%
Bench                               16 items              16 items
Lines and branches covered          100%, 100%            100%, 100%
=================================== ===================== =====================

The synthesized cells are those of each revision's own synthesis, which
the equiv check compares with the layout; revision B's layout holds
revision A's cells. The sync_in window is 4.2 ps on revision B against
6.4 ps on revision A. The port budgets count sync_in's input delays from
the clk_core register clocked nearest the mean, and sign-off picked
``g_lane[0].u_lane.select_code[35]`` on revision A and
``u_scheduler.record_reference[371]`` on revision B (effective.sdc of each
run's func SS timing), so the window moves with clock arrivals that the
new wires change by fractions of a ps through their coupling. The patch
touches no clock net and no net of the sync capture.

3 DRC draws
===========

The sign-off command's DRC drew the default 155 of the die's 775 windows
in each whole sign-off, and passed on both layouts. Further draws ran
afterwards on the same layouts with ``signoff run signoff/NAME.toml --only
drc --seed N --out DIR``, one or two at a time and later in a queue at low
priority beside the release run of run r23. Their verdicts are given in
the following table, with the seconds of each run, which depend on what
ran beside it. Seeds 5 and 6 of hunan_pce8 were stopped once while three
draws and a sign-off overloaded the machine, and ran again in the queue.

====== ==================== ==================== ==================== ====================
Seed   hunan_pce8           Seconds              hunan_pce8_b         Seconds
====== ==================== ==================== ==================== ====================
1      PASS (whole runs)    --                   PASS (whole runs)    --
2      PASS                 951                  PASS                 423
3      PASS                 940                  PASS                 1,125
4      PASS                 1,141                PASS                 1,411
5      PASS                 504                  PASS                 1,330
6      PASS                 538                  PASS                 1,496
7      PASS                 838                  PASS                 523
8      PASS                 1,341                PASS                 532
9      PASS                 1,192                PASS                 475
====== ==================== ==================== ==================== ====================

Each draw covers 155 windows; the windows that the draws share were not
counted.

4 Not run
=========

- The route stage's other failure, markers whose nets may none of them
  change, was not seen.
- The patch's spare inverter for tuser[6], where only a port net has its
  value, was not taken on the final layout. It was taken on lane 0 in a
  trial of step 2 of section 2.3, whose patch then skipped nets with
  wires on V5 and above; frozen, equiv and rtl passed on that trial
  (cells_added 0, nets_rerouted 30).
- No metal-only timing fix was needed on revision B, so none was run.
- hunan_pce8_b's project checks other than clocks were not run again
  after the change to the rule of revision A's netlist; the release run
  of run r23 runs them all.
