.. ==========================================================================
.. r20_hunan_pce8_models.rst    Timing models and sync window of hunan_pce8
.. ==========================================================================

=====================================================
r20 hunan_pce8: timing model arcs and the sync window
=====================================================

Release 1.2 left one check of hunan_pce8 open: the views read-back found
the setup arcs of m1_axis_tready in the func and shift models at SS 6.4 ps
later than flat timing (189.0 against 182.6 ps, 221.3 against 215.0), on
layout G of run r18, against the tolerance of 5 ps or 2%. This run found
the cause, fixed it in the layout of hunan_pce8, and found and fixed the
cause of the ECO stage's optimistic reading of the sync_in window, which
the new layout needed.

1 Cause of the model arcs
=========================

The flat path and the model arc of m1_axis_tready at func SS are put
side by side in the following table. The flat side is the read-back's
own: the routed netlist with the SS parasitics and the mode's constraints,
ideal input slews, the output load of 4 fF and no uncertainty.

================================ ===========================================
Item                             m1_axis_tready, func SS
================================ ===========================================
Port net                         0.05 ps to port_buffer5435 (BUFx4, L), at the pin
Input slew and load              0 ps at the port, 4 fF on every output
Path                             11 cells to ``g_lane[1].u_output_port.tdata[109]$_DFFE_PP_/D``
Endpoint clock                   clk_d4, captured 305.56 ps late (early derate)
Flat arc                         463.32 data - 305.56 + 24.88 setup = 182.64 ps
Model table                      8 x 8, clock slew and data slew 0, 5, 10 ... 319.855 ps
Model at slews 0 and 0           189.04 ps rise, 183.56 ps fall
Flat at slews 0 and 0            182.64 ps rise, 177.82 ps fall
Slope, data slew 0 to 5 ps       +1.46 model, +1.49 flat
================================ ===========================================

The first slew index is 0, so the top reads the table at a point that the
writer computed, with no interpolation or extrapolation, and the table's
slope matches flat timing. The port net is 0.05 ps long, since a buffer
stands at every input pin. The candidates were ruled out one by one, each
by writing the model again in a session that differs from the view
writer's in one respect and timing the same path in that session. The
results are given in the following table in ps, model less flat, for the
rising input.

====================================== ============
Session                                Model - flat
====================================== ============
As the views are written               +6.40
No parasitics at all                   +6.32
Ideal clocks                           +6.39
No derates                             +6.09
No clock uncertainty                   +6.40
No case analysis                       +6.39
Every endpoint but the worst excluded  +6.40
Flat side with every output at 46 fF   -0.15
====================================== ============

So neither the wires, nor the clock, nor the first slew index carries the
difference. The worst path passes ``_082654_`` (AO21x1), whose input A1 is
the net of the output port m1_axis_tdata[109]. That net is driven by
the inverter after the output register and read back by the output
port's hold mux. With every output at the largest load index of its
table, 46.08 fF, flat timing gives 189.19 and 183.69 ps, within 0.15 ps
of the model. The writer finds the arcs of each input with every output at
its largest load, so a path that passes a net that also drives an output
port stands late in the model. Small test netlists showed in the same way
that the writer holds every other input at its largest slew index (319.9
ps): a 12-cell chain whose side inputs came from other ports read 348.31
ps in the model and 348.30 ps flat with those ports at 319.855 ps. The
effect grows with the net, not with the die: hunan_pce's mN_axis_tready
arcs stood 4.7 ps off for the same reason.

The setup arc of s_axis_tvalid read 14.69 ps in the model against 18.52
ps flat at func SS on layout G, 3.83 ps early and within the tolerance.
Its worst path enters the full adder ``_082911_`` (FAx1) at A and leaves
it at SN through the adder's own arc from CON to SN. With that arc of
every FAx1 disabled, flat timing of layout H (below) gave 44.03 and 43.85
ps, the model's two figures to 0.01 ps, against 54.53 ps with it. The
writer does not follow the arc from CON to SN, so an input path through a
full adder is missing from the model, which then stands early. Only two
full adders lie between an input and a register in hunan_pce8, both on
s_axis_tvalid's path to the skid counter.

2 Fixes of the model arcs
=========================

Three changes were tried, each built from synthesis to GDS with ``make
gds DESIGN=hunan_pce8`` and read back with ``make views`` and ``make
check-views``. The tolerance of the read-back stays at 5 ps or 2%, and
every port budget stays. Their results at func SS are given in the
following table, as model less flat in ps on the worst setup arc.

====== ============================================= ================= ==========================
Layout Change                                        Worst setup arc   Other result
====== ============================================= ================= ==========================
G      Release 1.2                                   +6.40 m1 tready   --
H      Every output read inside gets its own buffer  -10.50 s tvalid   --
J      H, synthesized without the full adder         +0.01 pt_in       Start utilization 53.09%
K      H, the two adders on input paths split        +0.01 pt_in       Crossing skew 85.4 ps
====== ============================================= ================= ==========================

In H the port buffer stage of the tree step (flow/cts.tcl) gives every
output whose net is also read inside a BUFx4 of its own at the pin, which
drives the port alone, while the old net keeps the driver and the cells
that read it (isolate_read_outputs, 528 outputs of hunan_pce8). The
mN_axis_tready arcs then came within 0.2 ps, and the skid counter's path
of s_axis_tvalid, which the new layout had made 28 ps longer, stood 10.5
ps early in the model.

J left the full adder out of synthesis. Every arc came within 0.01 ps of
flat timing and the read-back passed (37 passed, 0 failed), but the
netlist grew from 54,121 to 60,081 cells and by 752 um2, which filled the
fixed outline to 53.09% at the floorplan, against the specification's
52% (the floorplan check allows 52.5%).

K kept the netlist of synthesis and rewrote only the full adders between
an input and a register, each into an XOR2 and an XNOR2 for SN and a MAJ
with an inverter for CON, by a short script after synthesis that was not
kept in the flow. Its two adders were ``_082911_`` and ``_082914_``, the
utilization stayed at 52.05%, the netlist was proved equal to the RTL,
and the read-back passed as in J. But its clk_d2 tree came out 19 ps
later by the tree stage's estimate than in G (385.5 against 366.5 ps),
no level of the core trunk could be made SLVT, and the clock script read
85.4 ps of skew from clk_d2 launch to clk_core capture at SS against 80,
over 2,749 crossing paths at some 20 core leaf buffers, from
``g_beam[5].u_write_queue.g_entry[2].data[20]`` (clk_d2, 376.7 ps) to
``g_beam[5].u_write_queue.buf_wdata[20]`` (clk_core, 291.3 ps). J's clock
script read 62.8 ps there.

J is the layout of release 1.2.1. Its start utilization stands in
signoff/pending as the one open item of hunan_pce8: the die area is a
locked goal, so the outline stays.

hunan_pce keeps the final DEF of release 1.1 (sha256 c2801bf7794d0cdd...),
rebuilt with the new scripts. Use of other table indices or model settings
was not possible: the writer took its slew and load indices from the
cells' limits whatever the session set, and the session's
set_input_transition, set_max_transition and set_max_capacitance left the
model unchanged. OpenROAD's model writer, tried on layout H, writes scalar
checks only.

3 Sync window
=============

The new layout (H) moved the sync_in window, and the ECO stage found no
choice of flavours for its two clock buffers and the port buffer that met
both setup and hold at SS. The cause of the 1.6 ps that the ECO's
sessions had read too much on layout D of run r18, and 1.9 ps on layout
G, was found on layout G first. A session that times the routed DEF of G
with the chosen flavours swapped in before the constraints are read gave
+0.877 ps of setup and +2.215 ps of hold, exactly the figures of sign-off.
With the constraints read first and the flavours swapped after, as the
ECO's sessions did, it gave +2.782 and +4.124 ps. The input delays of
sync_in count from the register nearest the mean clock arrival, which the
constraints pick when they are read. On G's flavours that is
``g_beam[4].u_write_queue.rec_dist[1]``, and before the swaps it was
``g_lane[1].u_lane.next_index[8]``. The window counts that register's
late less early clock, which differs from one register to another. The
sessions now run the commands that give those delays again after each
change of the clock flavours, and read G's window as sign-off does. This
fixes the cause rather than bounding it.

Read this way, the choices of layout H left windows of 0.5 to 2.3 ps at
SS, since each choice of the clock buffers picks another register. The
flavour steps of about 5 ps could not centre a window that narrow. The ECO
stage of hunan_pce8 now also chooses the flavours of the third buffer up
the capture clock (sync_clock_depth 3), and the size of the port buffer on
sync_in (BUFx2, BUFx3, BUFx4f or BUFx6f), which moves the window in steps
of about 1 ps without moving the clock. A port buffer of another size is
legalized and the nets of the cells that move are routed again. The best
choices on layout H were the following, in ps at SS.

===================== ================= ====== ====== ======
Port buffer           Clock buffers     Setup  Hold   Window
===================== ================= ====== ====== ======
BUFx6f, SLVT          L, R, SL          +0.60  +1.45  2.04
BUFx3, SLVT           L, R, SL          +0.51  +1.74  2.26
BUFx2, SLVT           L, SL, R          +0.72  -0.25  0.47
BUFx2, SLVT (depth 2) SL, R             +1.40  -0.78  0.62
===================== ================= ====== ====== ======

The ECO took the first, moved 3 cells and routed 6 nets again with no
router marker, and a session on its DEF read +0.65 ps of setup and +1.40
ps of hold. On layout J the ECO chose a BUFx3 (SLVT) on the data and SLVT,
SLVT and LVT flavours on the three clock buffers, for 2.25 ps on the
nearer side by its sessions, moving 2 cells and routing 4 nets again.
hunan_pce's sessions, run with the new scripts on its release 1.1 layout,
chose the flavours that it already had, and its final DEF came out the
same.

4 Layout J
==========

Layout J, ``make gds DESIGN=hunan_pce8`` at commit f8f1b42, has the final
DEF sha256 c845a794e35b4ef4..., and built a second time it came out the
same. Its checks in the working tree gave the following figures.

============================================ ==================================
Check                                        Layout J
============================================ ==================================
Sign-off slack, setup and hold at SS         +2.42 and +2.21 ps (sync_in)
Views read-back                              37 passed, 0 failed, every setup
                                             and hold arc within 0.01 ps
Clock script, func SS, clk_core              344.0 ps insertion, 68.6 ps skew
Clock script, func SS, clk_d2 and clk_d4     393.8 and 373.3 ps insertion
Clock script, crossing skew at SS            62.8 ps
Floorplan and scan check                     65 passed, 1 failed (utilization
                                             53.09% against at most 52.5%)
============================================ ==================================

The abstract moved most west and east pins against release 1.2, since
the pin placer placed them for the new netlist (integration notes,
section 11.1). The release run of the new layout is recorded in run r21.

.. image:: r20_hunan_pce8_final.png

5 The grid's failed vias
========================

The grid stage of hunan_pce8 reports 311 rail stacks from M2 to M9 that it
could not place, all on VDD, at x = 207.55 um for y from 36 to 205 um, in
layouts G and J alike. The channel between the buffer macros of beams 4
and 5 runs from x = 197.86 to 208.66 um, and its rows, inside the macros'
halo of 1.08 um, from 198.94 to 207.58 um. The VDD strap on M9 at x =
208.35 um, 1.6 um wide, overlaps those rows by 26 nm only, which leaves no
room for a via, so each stack there was dropped. The other VDD strap in
the channel, at x = 201.15 um, lies wholly over the rows, and the DEF holds
a full stack (VIA23 to via8_9) at it on each of the 446 VDD rail positions
of the die. So every rail of the channel reaches M9 there, 6.4 um from the
failed place. A grid of the same straps without this project's settings
would try the same stacks and drop them the same way, so neither the strap
nor the stacks were moved. hunan_pce's macros put no strap edge on a row
edge, and its grid stage writes no such report.

6 Not run
=========

The whole sign-off of layouts H and K was not run, only the checks named
above. The sync sessions' reading was compared with sign-off on layouts G
and H, not on every choice.
