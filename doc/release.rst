.. ==========================================================================
.. release.rst    Releases of the block and their figures
.. ==========================================================================

=========================
hunan_pce release notes
=========================

1 Design
========

hunan_pce is released as three designs built from one RTL: hunan_pce with
seven beams, its eight-beam derivative hunan_pce8, and hunan_pce8_b,
revision B of hunan_pce8, which a metal-only ECO makes from hunan_pce8's
routed layout. All three have the top module hunan_pce. A release is a
commit whose clean checkout, with the locked limits beside it, rebuilds
every design from RTL to GDS, and whose build then runs through ``make
signoff`` and through ``signoff run signoff/DESIGN.toml --release``. The
targets and the figures of the current release are given in the README,
and these notes keep the history behind them.

2 Release history
=================

The releases are given in the following table. The dates are those of the
release commits.

======= ============== ============== ==================================== ==============
Release Commit         Date           Designs                              Runs
======= ============== ============== ==================================== ==============
1.0     425f376        2026-12-25     hunan_pce                            r08, r14
1.1     fb00174        2026-12-25     hunan_pce                            r16, r17
1.2     177c902        2026-12-26     hunan_pce, hunan_pce8                r18, r19
1.2.1   f8f1b42        2026-12-26     hunan_pce, hunan_pce8                r20, r21
1.3     704a24e        2026-12-26     hunan_pce, hunan_pce8, hunan_pce8_b  r22, r23
1.4     fb05c57        2026-12-26     hunan_pce, hunan_pce8, hunan_pce8_b  r24, r25
1.5     16c8c7f        2026-12-27     hunan_pce, hunan_pce8, hunan_pce8_b  r26, r27
1.6     2efa0dc        2026-12-27     hunan_pce, hunan_pce8, hunan_pce8_b  r28
1.7     3fe09c6        2026-12-27     hunan_pce, hunan_pce8, hunan_pce8_b  r29
======= ============== ============== ==================================== ==============

Releases 1.2 to 1.4 rebuilt hunan_pce's final DEF of release 1.1 byte for
byte (sha256 c2801bf7794d0cdd...). Releases 1.5 to 1.7 change the RTL,
so every design has a new layout in each, on the outlines and pins of the
releases before.

3 Release notes
===============

3.1 Release 1.0
---------------

Release 1.0 is the first signed-off release. Since the sign-off of run r08
it adds the hand-off views and their read-back check, the check of every
register under the multicycle paths, the planted fault, the exact reset
timing at the ports, the cells per unit and the corrected planned size.
The layout is that of run r08.

It closes the specification, the interface and integration documents, the
design review, the reference model and testbench (twelve runs, 100% of
lines and branches), the RTL at full size, both modes' constraints with
every register under their multicycle paths checked, synthesis, the
equivalence proofs of the synthesized, placed and routed netlists, and the
layout to GDS with scan chains on the frozen outline and pins.

On a clean checkout with the locked limits beside it, ``make signoff``
rebuilt the block from RTL to GDS and gave SIGNOFF PASS in func and shift
mode at SS, TT and FF, with the lock, the goals (throughput and die area),
the record of runs/signoff.csv, the committed abstract and the planted
fault checked, and the project's own checks passed on the same layout.
``signoff run signoff/hunan_pce.toml --release`` on that build passed with
nothing open. Run r14 records both, and the pending list was empty.

The release hands off the views that ``make views`` builds in
build/DESIGN/views from the final layout (after ``make gds``, or under
``make signoff``), and ``make check-views`` reads the timing models back
against flat timing. The views, how each is made, the clock latencies, the
sync_in budget, the resets, the supplies and power are given in the
hunan_pce integration notes (section 8, Hand-off views, and sections 2 to
9). The abstract is also committed as views/hunan_pce.lef.

3.2 Release 1.1
---------------

Release 1.1 keeps the outline, the pins and the function of release 1.0,
and lowers the power at TT from 60.97 to 54.93 mW and the standard-cell
area from 11,342.7 to 10,179.2 um2 (run r16), under the goals of 57.0 mW
and 10,800 um2 that the locked limits now hold. It changes the following:

- 151 clock gates on register banks that the sustained workload leaves
  idle (the hunan_pce specification, section 4.4), planned with the
  findings of the hunan_pce design review, section 2.
- The hold check from clk_core to clk_d2 and clk_d4 one core cycle after
  the capturing edge, with the registers of the new multicycle named in
  the specification, section 12.1.
- Scan chains stitched by clock branch, hold repair with the kit's hold
  cells on the ends under its margin, and each clock tree rebuilt on its
  own. The hold buffers fell from 6,884 to 447.
- The west and east pins placed from the abstract of release 1.0. The LEF
  abstract is committed again from the new layout, with every pin at its
  release 1.0 place, and the 291 M6 pins of the east edge 1 nm wider
  inward.
- Every view rebuilt from the new layout, with the integration notes
  brought to its clock latencies, sync_in budget, power and IR drop.
- tests/hunan_pce_extra_tb.sv, an extra bench that the sign-off runs beside
  the locked one, for the mutants that the locked bench misses on the
  clock-gated RTL.

On a clean checkout with the locked limits beside it, ``make signoff``
rebuilt the block from RTL to GDS and gave SIGNOFF PASS (31 checks) in
func and shift mode at SS, TT and FF, with the lock, the four goals, the
record of runs/signoff.csv, the committed abstract and the planted fault
checked, and the project's own checks passed on the same layout.
``signoff run signoff/hunan_pce.toml --release`` on that build passed with
nothing open. Run r17 records both, and run r16 the changes and their
figures. The layout of the clean build is the same, byte for byte, as that
of run r16, and the pending list was empty. Release 1.0 stays buildable
from its own checkout.

3.3 Release 1.2
---------------

Release 1.2 adds the eight-beam derivative hunan_pce8, with its plan,
review, layout, views and sign-off (runs r18 and r19), and keeps hunan_pce
as released in 1.1. It changes the following:

- pce_pkg takes NUM_BEAMS from the macro PCE_NUM_BEAMS, seven when it is
  not defined. hunan_pce8's design file defines it as 8. The RTL is
  otherwise that of release 1.1.
- Each design has its own design file, sign-off configuration, layout
  settings (flow/hunan_pce.tcl and flow/hunan_pce8.tcl) and build folder
  (build/DESIGN), and DESIGN selects one. ``make signoff`` signs off both,
  and ``make ci`` checks both.
- The specification's section 13 plans the derivative, and the design
  review's section 3 lists the three faults that were found in that plan
  and fixed before its layout settings changed.
- hunan_pce8's clock, sync and reset pins stand at the middle of the west
  edge, its macro clocks aim at a lead of 58 ps, its chains are cut to
  equal shares, and its SLVT core trunk is bound at 57 ps of estimated
  crossing skew. The ECO stage chooses three buffer flavours for its sync
  capture and swaps the launching register of any end within 1 ps of a
  hold miss at FF to RVT (none on the final layout).
- The extra bench gains a spacing run, which catches mutant 2 at eight
  beams.
- views/hunan_pce8.lef, the abstract of the derivative, is committed and
  compared with each rebuild. The integration notes, section 11, give its
  pins, latencies, sync_in budget, power and IR drop.

On a clean checkout with the locked limits beside it, both designs were
rebuilt from RTL to GDS, and both layouts came out byte for byte as in the
working tree (run r19). hunan_pce gave SIGNOFF PASS (31 checks) with its
four goals met, MAKE SIGNOFF PASS with its seven project checks, and
SIGNOFF PASS at the release bars with nothing open. hunan_pce8 gave
SIGNOFF PASS at the release bars (31 checks) in func and shift mode at SS,
TT and FF, with its goals on throughput and die area met. Of its project
checks, the views read-back failed on two setup arcs of m1_axis_tready,
whose timing models stood 6.4 ps off flat timing against the check's
tolerance of 5 ps (on the pessimistic side). That item stood in
signoff/pending with its figures, so **hunan_pce8 was not signed off** by
the project's checks in release 1.2. Every other target of the
specification was met by hunan_pce8.

3.4 Release 1.2.1
-----------------

Release 1.2.1 fixes the timing models of hunan_pce8 at their cause, with
runs r20 and r21, and keeps hunan_pce as released in 1.1. The timing
model's writer finds each input's arcs with every output at its largest
load and does not follow the full adder's arc from CON to SN (run r20). It
changes the following:

- Every output of hunan_pce8 whose net is also read inside the block (528
  outputs) has a BUFx4 of its own at the pin, so that the model writer's
  largest output load stays out of the input arcs.
- hunan_pce8 is synthesized without the full adder (60,081 cells against
  54,121). Its start utilization is 53.09%, which stands open (section 6).
- The ECO stage's sync sessions run the commands that give sync_in's input
  delays again after each change of flavours, and so read the window as
  sign-off does. For hunan_pce8 they also choose the flavours of a third
  buffer up the capture clock and the size of the port buffer (BUFx2 to
  BUFx6f), which the stage legalizes and routes again.
- CI holds a listed floorplan miss open and fails on any other.
- The pins of hunan_pce8 moved (integration notes, section 11.1), its
  clock-to-output arcs of the buffered outputs include the new buffer, and
  its power at TT is 61.9 mW against 60.2 (section 11.4).
- hunan_pce's netlist, layout and views are those of release 1.1.

hunan_pce8's views read back within 0.01 ps on every setup and hold arc.
On a clean checkout with the locked limits beside it, both designs were
rebuilt from RTL to GDS, and both layouts came out byte for byte as in the
working tree (run r21). hunan_pce gave SIGNOFF PASS and MAKE SIGNOFF PASS
with its seven project checks, and SIGNOFF PASS at the release bars (31
checks) with nothing open. hunan_pce8 gave SIGNOFF PASS in func and shift
mode at SS, TT and FF, and SIGNOFF PASS at the release bars (31 checks)
with nothing open, with its goals on throughput and die area met. Of its
project checks, six passed, the views read-back among them, and the
floorplan check failed on the start utilization, which signoff/pending
lists. So **hunan_pce8 was not signed off** by the project's checks, and
make signoff ended OPEN for it. Every other target of the specification
was met by hunan_pce8.

3.5 Release 1.3
---------------

Release 1.3 gives hunan_pce8's base layers 238 spare cells and adds
hunan_pce8_b, revision B of hunan_pce8, made from hunan_pce8's routed
layout by a scripted metal-only ECO that rewires spares of the output
ports (the hunan_pce specification, sections 14 and 15). It adds their
plan and its review (the hunan_pce design review, section 4), revision
B's RTL and testbench, and the sign-off of both (runs r22 and r23), and
keeps hunan_pce as released in 1.1. It changes the following:

- A layout stage after global placement gives hunan_pce8 238 spare cells
  in 20 clusters, one for each copy of a unit (NAND2, NOR2, INV, BUF, AO22
  and 29 SDFH scan flops, with a tie-low and a tie-high each), inputs tied
  low and kept from repair. The spare flops run on the root nets of
  clk_core and clk_d2 and sit in the scan chains, none at a head. The
  final stage counts the spares by kind.
- hunan_pce8_b (design_hunan_pce8_b.json, signoff/hunan_pce8_b.toml)
  changes the rule of tuser[6] (the hunan_pce interface document, section
  5). In release 1.3 its RTL is the shared RTL under PCE_REV_B, and
  revision A's synthesized netlists are unchanged by it. Its testbench and
  model are copies of the locked ones with the new expected tuser[6] and
  three more runs (design review, section 4.1).
- Revision B's layout is made by flow/eco_b.mk from hunan_pce8's final
  DEF, whose sha256 eco/patch.tcl records: derivation, patch, routes of
  the changed nets alone on M2 and M3, the router's check in up to four
  passes, and the final stage and GDS merge of every build. Its sign-off
  configuration has a [frozen] table.
- views/hunan_pce8_b.lef is committed, with the same pins and shapes as
  views/hunan_pce8.lef. The integration notes' section 12 covers revision
  B, and section 11 gives hunan_pce8's figures with spares.
- make signoff builds and signs off the three designs, revision B after
  hunan_pce8. make ci runs revision B's RTL checks and testbench.
- hunan_pce8's pins and abstract are those of release 1.2.1. Its sync_in
  window is 6.4 ps at SS (4.6 in release 1.2.1) and hunan_pce8_b's 4.2 ps,
  and its power at TT 61.5 mW (61.9).

Revision B's patch is derived, not drawn. The two revisions' synthesized
netlists differ at tuser[6] of the four output ports alone (``make
eco-derive DESIGN=hunan_pce8_b``), and eco/patch.tcl writes each new cone
over nets of revision A's routed netlist, which it finds from pins of
cells with fixed names. The ECO stages route the changed nets alone on M2
and M3, with every other net held, and the sign-off command's frozen
check reads the result against revision A's final DEF: cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 29. Five
metal and via masks change (M1, V1, M2, V2 and M3), and V3 to V9 and M4
to M9 are unchanged (the integration notes, section 12.2). The two
revisions have the same pins and abstract. equiv proves the ECO's netlist
against revision B's synthesized netlist, and rtl against revision B's
RTL.

On a clean checkout with the locked limits beside it (run r23), the three
designs were rebuilt from RTL to GDS, and the three layouts came out byte
for byte as in the working tree of run r22. Revision A's synthesized
netlists are those of release 1.2.1. The verdicts are given in the
following table.

============ =================== ================= ======================
Design       make signoff        Project checks    Release bars
============ =================== ================= ======================
hunan_pce    SIGNOFF PASS (30),  All seven passed  SIGNOFF PASS (31),
             MAKE SIGNOFF PASS                     nothing open
hunan_pce8   SIGNOFF PASS (30),  Six passed,       SIGNOFF PASS (31),
             MAKE SIGNOFF OPEN   floorplan open    nothing open
hunan_pce8_b SIGNOFF PASS (31),  Six passed,       SIGNOFF PASS (32),
             MAKE SIGNOFF OPEN   floorplan open    nothing open
============ =================== ================= ======================

So **hunan_pce8 and hunan_pce8_b are not signed off** by the project's
checks, on the start utilization that signoff/pending lists. Every other
target of the specification is met by both, in func and shift mode at SS,
TT and FF.

3.6 Release 1.4
---------------

Release 1.4 builds hunan_pce8 at the start utilization that its outline
was derived for, holds its divided clocks to the core tree at the crossing
registers by the trees' structure, makes hunan_pce8_b again on it, and
keeps hunan_pce as released in 1.1 (runs r24 and r25). It changes the
following:

- Synthesis keeps the full adder. A step after it splits the full adders
  on port paths alone into XOR2, XNOR2, MAJ and INV (two on hunan_pce8),
  so the timing models keep their arcs and the netlist has 54,127 cells
  against 60,081, for 52.05% at the floorplan against 53.09% (the
  hunan_pce specification, section 13.10).
- hunan_pce8's tree stage makes the divided-level flops SDFHx4 and the
  divided-clock buffers BUFx6f, gives the clk_d2 registers on crossing
  paths a tree of their own from the clk_d2 mux, delayed to lag the
  clk_core mean by about 20 ps, and sizes the macro root for the least
  lead at or above 58 ps. The sync ECO keeps the clk_core skew within 78
  ps (section 13.5). The change was reviewed first (design review,
  section 5).
- Revision B's changes to the RTL, testbench and model are patches in
  eco/, which make applies to a copy in build/hunan_pce8_b/source. The
  RTL is revision A's again, without PCE_REV_B, and every synthesized
  netlist came out byte-identical across the move.
- Revision B is made again by the same ECO scripts on the new revision A
  (27 nets routed again, no cell added, removed, resized or moved, V3 to
  V9 and M4 to M9 unchanged). The route stage now moves an extended net's
  branch when a marker lies between nets that it routes alone, and
  ``make eco-plant-test`` shows it failing on a short planted between
  two held nets.
- The extra bench binds a probe into every lane that checks the pipeline
  valid bits after each reset, which kills mutant 109 (106 at seven
  beams) in ``make bench-pipeline`` and in CI; the sign-off command's
  mutants cannot run it, since they simulate a flat netlist.
- The README is short, and these notes hold the release history.
- hunan_pce8's pins moved, since the pin placer placed them for the new
  netlist, and views/hunan_pce8.lef and views/hunan_pce8_b.lef are
  rebuilt with the same 1,759 pin blocks each (integration notes, section
  11.1).

On a clean checkout with the locked limits beside it (run r25), the three
designs were rebuilt from RTL to GDS, and the three layouts came out byte
for byte as in the working tree of run r24. The verdicts are given in the
following table.

============ =================== ================= ======================
Design       make signoff        Project checks    Release bars
============ =================== ================= ======================
hunan_pce    SIGNOFF PASS (30),  All seven passed  SIGNOFF PASS (31),
             MAKE SIGNOFF PASS                     nothing open
hunan_pce8   SIGNOFF PASS (30),  All seven passed  SIGNOFF PASS (31),
             MAKE SIGNOFF PASS                     nothing open
hunan_pce8_b SIGNOFF PASS (31),  All seven passed  SIGNOFF PASS (32),
             MAKE SIGNOFF PASS                     nothing open
============ =================== ================= ======================

3.7 Release 1.5
---------------

Release 1.5 brings the scheduler, the context and the write queues to the
interface document for four inputs that broke it, closes two faults that
the review of that change found, derates the macros' setup and hold
checks, and builds the three designs again (runs r26 and r27). It changes
the following:

- A group symbol takes its enable, offset, frequency word and phase
  together, as they stand when its window is complete. Each context word
  has two copies in the context macro (the hunan_pce specification,
  section 6.5).
- A record is allocated at the lowest free slot, opened only for the
  groups enabled at its start, and freed in any order, so a fourth live
  start is no longer dropped (section 6.6).
- The overwrite guard also protects the start of each beam's
  second-oldest open record, and GUARD_LIMIT is 2,044 (sections 6.6 and
  9.3). The throughput figure at seven beams moves from 7,438 to 7,503
  cycles per 24 group symbols with it, against the limit of 8,900.
- A freed pointer loads, reset clear included, only in even core cycles
  (section 4.3).
- Both modes derate the macros' setup and hold checks by 10%, so sign-off
  times them against 55 ps (section 8.4).
- The review of the change (design review, section 6) found a race
  between a context write in place and the next freeze, and two captures
  of one command in a restart that left a stale copy current. Both are
  fixed.
- The extra bench has ten new tests, each failing on the RTL before its
  fix. The sign-off command runs the eight that need no hierarchy as
  extra benches, and ``make bench-probes`` runs pipeline and
  restart_reset in CI and in ``make signoff``.
- hunan_pce8's pins stay where release 1.4 put them, placed from a table
  of that release's abstract. The M6 pins of both abstracts are 0.070 um
  wide, 1 nm more than the pin placer made them.
- hunan_pce's sync ECO chooses among the three clock buffers above the
  capture flop and the port buffer's sizes, as hunan_pce8's does, and
  hunan_pce's full adders on port paths are split, as hunan_pce8's are.
- The ECO stage gives the drivers of slow repair trees SLVT or the next
  size up, chosen on sign-off's extraction of the routed wires, which
  read them up to 452 ps against 320 ps at SS on the first clean build.
- The netlist comparison of revision B's derivation falls back to a
  sweep of every compare point when the strict comparison stops at its
  first differences.

The three designs were rebuilt from a clean checkout of 16c8c7f with the
locked limits beside it, byte for byte as in the working tree (run r27).
The verdicts are given in the following table.

============ =================== ================= ======================
Design       make signoff        Project checks    Release bars
============ =================== ================= ======================
hunan_pce    SIGNOFF PASS (30),  All eight passed  SIGNOFF PASS (31),
             MAKE SIGNOFF PASS                     nothing open
hunan_pce8   SIGNOFF PASS (30),  All eight passed  SIGNOFF PASS (31),
             MAKE SIGNOFF PASS,                    nothing open
             working tree
hunan_pce8_b SIGNOFF PASS (31),  All eight passed  SIGNOFF PASS (32),
             MAKE SIGNOFF PASS                     nothing open
============ =================== ================= ======================

3.8 Release 1.6
---------------

Release 1.6 makes every group symbol take its context as it stands when
its window is complete, also while an older group symbol of its beam and
group waits for a lane, and builds the three designs again (run r28). It
changes the following:

- A context write to a set that still has bound symbol starts waits
  inside the block while a window of its beam and group may be complete
  behind a group symbol that waits for a lane. The beam's write queue
  and the next context write wait with it, so s_axis_tready can fall
  (the interface document, section 3.4, and the hunan_pce specification,
  sections 6.1, 6.2, 6.5 and 6.6). Software that follows section 3.4
  never makes such a write. The sentence of section 3.4 on two windows
  complete at once is gone.
- A window complete before that of an earlier start of its beam and
  group, which needs the two starts on different sets with different
  offsets, still starts after it and takes the context that stands when
  the earlier window is complete (interface document, section 4.1).
- The pass-through's second stage and the output ports' data registers
  hold their data inverted, and the data registers load through a clock
  gate, so the inverters behind those flops and the data hold muxes are
  gone (specification, sections 4.4 and 6.7). This keeps hunan_pce8's
  start utilization within 52.5% with the new logic (52.35%, against
  52.49% in release 1.5).
- hunan_pce's outputs that are read inside get a buffer of their own at
  the pin, as hunan_pce8's have since release 1.2.1, because the FFT data
  outputs and pt_out now come straight from flops whose nets the scan
  chains also take.
- The review of the change (design review, section 7) found two early
  write cases in which a group symbol still took the wrong context. Both
  are fixed.
- The extra bench has four new tests (context_newer, context_skip,
  context_offset and context_held), and context_race expects the
  reference model's outcome. The sign-off command runs all of them as
  extra benches.
- The floorplan check follows data nets through the kit's clock
  inverters, which the repair used on hunan_pce8's pass-through hop.

The three designs were built from a clean checkout with the locked limits
beside it (run r28). make signoff ran with --record for hunan_pce and
hunan_pce8_b at commit 9cf8fad, and with --release for hunan_pce8 at
2efa0dc, which adds records only. The release bars of hunan_pce and
hunan_pce8_b ran at 2efa0dc. The verdicts are given in the following
table.

============ =================== ================= ======================
Design       make signoff        Project checks    Release bars
============ =================== ================= ======================
hunan_pce    SIGNOFF PASS (30),  All eight passed  SIGNOFF PASS (31),
             MAKE SIGNOFF PASS                     nothing open
hunan_pce8   SIGNOFF PASS (31),  All eight passed  SIGNOFF PASS (31),
             MAKE SIGNOFF PASS,                    nothing open, in the
             with the bars                         same run
hunan_pce8_b SIGNOFF PASS (31),  All eight passed  SIGNOFF PASS (32),
             MAKE SIGNOFF PASS                     nothing open
============ =================== ================= ======================

3.9 Release 1.7
---------------

Release 1.7 makes every group symbol take its context as it stands when
its window is complete, also when the window of an earlier start of its
beam and group, on the other set, is not complete yet, and builds the
three designs again (run r29). It changes the following:

- A context write to a bound set, for a beam and group whose oldest
  window is incomplete on the other set, waits a few cycles while the
  scheduler probes the records of its set. Windows found complete are the
  beam's early windows. Their word keeps its current copy, enable and
  offset until their group symbols have been granted or skipped, and then
  takes the last write's (the interface document, sections 3.4 and 4.1,
  and the hunan_pce specification, sections 6.5 and 6.6). Their group
  symbols still start after the earlier one. A beam keeps the early
  windows of one set and group at a time.
- The review of the change (design review, section 8) found four cases
  in which the earlier window itself was decided with the write, and the
  word was released before the write landed. All four are fixed.
- The extra bench has three new tests (context_cross, context_cross_race
  and context_pairs), and the sign-off command runs all of them as extra
  benches.
- The trackers' window registers, the NCO words and the write queues'
  write_index and slot_reference load through clock gates, in place of a
  hold mux on each bit (specification, section 4.4). This keeps
  hunan_pce8's start utilization within 52.5% with the new logic.
- hunan_pce8's tree stage lets two core trunk levels go SLVT, where one
  would have left no sync_in window on the new netlist, and the slew ECO
  of the layout flow resizes logic gates as well as buffers.

The three designs were built from a clean checkout of e7e52fe with the
locked limits beside it (run r29). make signoff with --record gave MAKE
SIGNOFF PASS for all three in 97 minutes, and the release commit v1.7
(3fe09c6) adds its records and the documents. The release bars ran on a
clean checkout of v1.7 and failed the mutants bar on each design: at a
release the sign-off command counts only the
design's own bench, the locked testbench, which keeps to the
specification's timing and never reaches the early windows, and three or
four of the 30 mutants drawn over all modules lie in them. The verdicts
are given in the following table.

============ =================== ================= ============================
Design       make signoff        Project checks    Release bars
============ =================== ================= ============================
hunan_pce    SIGNOFF PASS (30),  All eight passed  SIGNOFF FAIL, 30 passed,
             MAKE SIGNOFF PASS                     mutants 24 of 30 caught
hunan_pce8   SIGNOFF PASS (30),  All eight passed  SIGNOFF FAIL, 30 passed,
             MAKE SIGNOFF PASS                     mutants 25 of 30 caught
hunan_pce8_b SIGNOFF PASS (31),  All eight passed  SIGNOFF FAIL, 31 passed,
             MAKE SIGNOFF PASS                     mutants 25 of 30 caught
============ =================== ================= ============================

Release 1.7 is therefore not signed off at the release bars. With the
extra bench, which drives the early windows, make signoff caught 29 of
30 mutants on hunan_pce and 30 of 30 on hunan_pce8 and hunan_pce8_b
(section 7).

4 Further results
=================

The following table holds the results that the README's table of targets
leaves out, for release 1.7, from run r29 unless a cell names another run.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - Target
     - Limit
     - hunan_pce
     - hunan_pce8
     - hunan_pce8_b
   * - DRC
     - No class beyond a stock block's
     - None in the default draw of 140 of the 696 windows
     - None in the default draw of 155 of the 775 windows; nine draws
       passed on release 1.3 (runs/r23_release_1_3.rst)
     - As hunan_pce8
   * - Scan chains
     - 16 of at most 1,100 flops
     - 16 of 564 to 1,043 flops
     - 16 of 564 to 1,092 flops, spare flops included
     - Those of hunan_pce8
   * - Spare cells
     - The hunan_pce specification, section 14
     - None
     - 238 in 20 clusters, all of their kind in LVT
     - 8 used by the patch, 230 left
   * - Metal-only change
     - Revision B: no cell added or moved
     - Not applicable
     - Not applicable
     - cells_added 0, cells_moved 0, nets_rerouted 28. M1, V1, M2, V2 and
       M3 changed, V3 to V9 and M4 to M9 unchanged
   * - Signal and supply layers
     - M1 to M7, M8 and M9
     - Held by the floorplan check
     - Held by the floorplan check
     - Held by the floorplan check
   * - Exceptions between the three clocks
     - Each backed by an assertion
     - Every register on them named and checked
     - Every register on them named and checked
     - Every register on them named and checked
   * - Netlist simulation of the divided clocks
     - Both orders of reset and sync
     - Passed on the routed netlist
     - Passed on the routed netlist
     - Passed on the routed netlist
   * - Hand-off timing models
     - Within 5 ps or 2% of flat
     - 37 passed, 0 failed
     - 37 passed, 0 failed, setup and hold within 0.01 ps
     - 37 passed, 0 failed

The outline of hunan_pce was derived for 52% with the netlist of release
1.0, which fills it to 52.0%. The clock-gated netlist of release 1.1 fills
it to 51.0%, that of release 1.5 to 51.53%, that of release 1.6 to 51.36%
and that of release 1.7 to 51.45%.

5 Releases 1.0 and 1.1 compared
===============================

5.1 Cells and power
-------------------

The cells and power of each class are given in the following table, for
release 1.0 from run r15 and for release 1.1 from run r16. Power is in mW
at TT in the sustained workload. Registers with an enable are those that
synthesis gave an enable mux, counted by name in the routed netlist.

=============================== ====== ====== ===== =====
Class                           Cells  Cells  mW    mW
                                1.0    1.1    1.0   1.1
=============================== ====== ====== ===== =====
Registers                       15,135 15,135 13.43 9.31
Registers with an enable        6,358  2,133  --    --
Clock gates                     28     179    0.01  0.09
Clock tree cells                530    705    5.71  4.32
Other logic                     43,328 35,153 5.23  5.08
Port and repair buffers         5,483  5,099  2.44  2.38
Hold buffers                    6,884  447    0.42  0.02
Standard cells                  71,388 56,718 27.24 21.21
Macros, Liberty power           8      8      22.83 22.83
Macros, specification's figures --     --     10.90 10.90
Block                           --     --     60.97 54.93
=============================== ====== ====== ===== =====

The standard cells take 11,342.7 um2 in release 1.0 and 10,179.2 um2 in
release 1.1.

5.2 Slack
---------

The worst slack of the sign-off command in each mode and corner is given
in the following table in ps.

===== ====== ======== ======== ======== ========
Mode  Corner Setup    Setup    Hold     Hold
             1.0      1.1      1.0      1.1
===== ====== ======== ======== ======== ========
func  SS     +2.36    +1.25    +5.65    +3.22
func  TT     +22.05   +17.96   +12.10   +10.97
func  FF     +30.69   +27.22   +5.67    +3.67
shift SS     +979.90  +979.52  +16.83   +13.42
shift TT     +985.22  +984.90  +12.10   +10.97
shift FF     +987.73  +987.51  +5.67    +3.67
===== ====== ======== ======== ======== ========

The worst setup in func mode and the worst hold at SS are those of
sync_in, so the sync_in window at func SS, setup and hold slack together,
went from 8.0 ps to 4.5 ps.

5.3 Clock trees
---------------

The clock figures of the clock script in func mode are given in the
following table in ps, insertion as the latest arrival and skew among the
registers and macros of each tree (runs r14 and r16).

====================== ===== ===== ===== ===== ===== =====
Figure                 SS    SS    TT    TT    FF    FF
                       1.0   1.1   1.0   1.1   1.0   1.1
====================== ===== ===== ===== ===== ===== =====
clk_core insertion     313.9 330.6 238.3 251.1 195.6 206.6
clk_core skew          68.1  70.4  51.7  53.6  42.1  44.1
clk_d2 insertion       365.2 369.4 279.3 284.9 233.6 239.8
clk_d2 skew            20.6  31.6  15.9  26.0  13.7  23.1
clk_d4 insertion       370.3 371.0 286.1 286.1 240.9 240.9
clk_d4 skew            11.3  12.0  9.8   8.1   9.5   6.5
Skew across clocks     75.7  67.9  62.6  53.6  56.9  48.4
====================== ===== ===== ===== ===== ===== =====

6 Open items
============

signoff/pending is empty since release 1.4. Releases 1.2.1 and 1.3 left
the start utilization of hunan_pce8 and hunan_pce8_b open at 53.09%, from
the netlist without the full adder. Three layouts of run r20 tried the
fix of the timing models that set it, as the following table gives, and
release 1.4 takes the second of them with the trees of run r24.

======= ======================================== ===================================
Layout  Change                                   Result
======= ======================================== ===================================
H       Full adder kept                          Utilization kept, but the
                                                 s_axis_tvalid arc stood 10.5 ps
                                                 early in the model
K       Only the two full adders on input paths  52.05%, but the crossing skew
        rewritten                                missed (85.4 ps against 80)
J       Synthesis without the full adder         53.09%, every other target met.
                                                 Released in 1.2.1 and 1.3
======= ======================================== ===================================

7 Known weaknesses
==================

The weaknesses that the top must allow for are listed in the hunan_pce
integration notes, section 10 (Known weaknesses) for hunan_pce, section
11.6 (Known weaknesses) for hunan_pce8 and section 12.4 (Known weaknesses)
for hunan_pce8_b. They include the narrow sync_in windows (sections 2.3,
11.3 and 12.3), the clk_core insertion and the skews, the model writer's
assumptions (section 11.5), the pins of hunan_pce8 that moved in release 1.2.1
(section 11.1), the spares that revision B leaves for a later fix, the
sampled DRC, the reset bound and clock relation of the timing models, the
single extraction, and the untimed capture mode and scan_en at the clock
gates (design review, finding G13). The following items are not listed
there.

7.1 hunan_pce
-------------

- The sync_in window is 3.0 ps at SS on the layout of release 1.7 (+1.8
  ps setup and +1.2 ps hold), against 6.5 ps in release 1.6 and 2.5 ps in
  release 1.5. It moves with each layout, as the register that the input
  delays count from and the core insertion change (run r29).
- The clk_core insertion is 341.9 ps at SS against the limit of 350 ps,
  and the skew between clocks at the crossing registers is 67.1 ps
  against 80.
- Only the sign-off command's default DRC draw ran on the layout of
  release 1.7. The windows that it did not pick were not checked.
- The mutants of the sign-off command catch 29 of the 30 over all modules
  and 19 of the 20 in control logic at seven beams, with the extra bench.
  Mutant 4 survives: lane 3's first read of a group symbol issued one
  cycle later (room stuck at 0 at the start), inside a deliberate bound,
  which no port shows at seven beams, since a lane may wait for a free
  buffer between group symbols. It is the change that mutant 3 drew in
  release 1.5. Mutant 108, a lost reset of a lane pipeline's valid bits
  (mutant 109 of releases 1.5 and 1.6), survives, and the probe tests
  catch it on the RTL. Before context_pairs was added, three mutants of
  the early windows' per-pair terms survived as well (run r29).
- The assertion ``context_when_asked`` in pce_lane fails at the first edge
  when the RTL starts from a random state, before reset has acted, in the
  locked bench and the extra bench alike. The RTL runs of sign-off start
  from all ones.
- The design is one flat level, so flat timing across a hierarchy does not
  apply, and make signoff reports it as not run.

7.2 hunan_pce8 and hunan_pce8_b
-------------------------------

- The sync_in window moves by several ps from one layout to the next, as
  the register that the input delays count from and the core insertion
  change (1.1 ps on hunan_pce8 and 0.6 ps on hunan_pce8_b in release
  1.7, 4.4 and 4.3 ps in release 1.6). It is the narrowest margin of the
  design. The tree stage lets two core trunk levels go SLVT for it, since
  one left no window on the new netlist (run r29).
- The clk_core insertion is 345.8 ps at SS, 4.2 ps within the limit of
  350 ps, and the clk_core skew is 67.9 ps, from the earliest macro clock
  to the sync capture clock. The crossing skew is 45.0 ps at SS. Hold at
  FF is +1.0 ps at a buffer macro's write data, against its derated hold
  time of 55 ps.
- The start utilization is 52.47%, 0.03 points within the 52.5% that the
  outline allows, with the RTL of release 1.7 (run r29). Release 1.7
  recovered the area of its early windows with clock gates in place of
  hold muxes.
- Lane 2's spare cluster stands in the channel between the macros of beams
  5 and 6, not in the south strip (the hunan_pce specification, section
  14.3).
- The ECO's route stage was seen to fail on markers whose nets may none
  of them change, on a planted short (run r24), and, before the stage
  learned to move an extended net's branch, on the new revision A itself.
- The DRC draws of hunan_pce8 and hunan_pce8_b cover 155 of their 775
  windows each. Nine draws of each (the default and seeds 2 to 9) passed
  on the layouts of release 1.3 (runs r22 and r23). On the layouts of
  releases 1.4 and 1.5 only the sign-off command's default draw ran. The
  windows that the draws share were not counted, and those that no draw
  picked were not checked.
- At eight beams the sign-off command's mutants of release 1.7 are all
  caught with the extra bench (30 of 30 and 20 of 20). A lost reset of a
  lane pipeline's valid bits survived in release 1.4 and at seven beams
  in releases 1.5 to 1.7 (mutant 108 of release 1.7), since no port shows
  it. The lane
  probe of ``make bench-probes`` fails on it on the RTL, but the sign-off
  command's mutants run a flat netlist in which the probe binds to
  nothing.

7.3 RTL and reference model
---------------------------

The RTL and the locked reference model differ in three cases, which the
interface document states and the benches do not drive, except where a
test is named:

- A group that a write enables after its symbol-start beat makes no group
  symbol for that start in the RTL (interface, section 3.4, leaves it
  open).
- A context write that arrives while the last sample of a window still
  waits in the beam's write queue applies to that window in the RTL, and
  not in the model (section 3.4).
- An early window (section 3.4) of a beam that already keeps the early
  windows of another set or group, or that completed after an earlier
  write to its kept word, takes the context that stands once the group
  symbols of the earlier starts have been granted in the RTL. The model
  gives it the context of its own completion. The extra-bench test
  context_cross_race drives the first case.

8 RTL freeze
============

RTL freeze is declared at commit a7375f0. After it, an RTL change needs a
reason from a report, a review finding or a failing test, stated in its
commit. Four have been made up to release 1.7. The clock gates of release
1.1 (commit 9c0d809) have as their reason the enable-mux registers that
run r15 found. The scheduler, context and write-queue changes of release
1.5 (commits 7ea7a83 and 6d9dc55) have as theirs the failing tests of run
r26 and the review findings D1 and D5. The held context writes of release
1.6 (commits 9d4172c and 317cedb) have as theirs the failing test
context_newer of run r28 and the review findings H1 and H2, and the
pass-through and output port changes of 9d4172c the start utilization
that the hold logic alone would have taken to 52.55%. The early windows of
release 1.7 (commits 6ca1811, d4e38fd, ec2484a and 536aa55) have as
theirs the failing test context_cross of run r29 and the review findings
K1 to K4, and the clock gates of cc8ee6a and 6ca1811 the start
utilization of 52.64% that the early windows alone gave. Revision B's
change of tuser[6] is a design of its own (the
hunan_pce specification, section 15) and leaves revision A's netlists
unchanged.

9 CI runs
=========

The CI runs of ``.ci/run`` that were timed after releases 1.2.1 to 1.7
are given in the following table. Each passed. The run of commit df69764
has no run record, and its figure was given in the README of commit
7b7c86f.

======== ==================== ======= ===== ========================================== ======
Commit   Point                Minutes Steps Beside it                                  Run
======== ==================== ======= ===== ========================================== ======
df69764  After release 1.2.1  13.3    --    Nothing                                    --
704a24e  Release 1.3          25.2    11    The release sign-off                       r23
f0275f5  After release 1.3    17.8    11    Seeded DRC draws at the lowest priority    r23
fb05c57  Release 1.4          20.9    14    The release build and sign-off             r25
28f53df  First build of 1.5    21.4    14    The first clean build                      r27
16c8c7f  Release 1.5          31.0    14    make signoff of hunan_pce8_b               r27
2efa0dc  Release 1.6          22.0    14    Release runs of hunan_pce8 and hunan_pce   r28
b7b3414  After release 1.6    18.1    14    Nothing                                    r28
e7e52fe  Before release 1.7   53.2    14    make signoff of the release build          r29
3fe09c6  Release 1.7          54.6    14    The release bars                           r29
======== ==================== ======= ===== ========================================== ======

The CI run on commit 18a8900, after release 1.5, passed in 1,451 s (24.2
minutes), as the CI host reported it.

10 Layout pictures
==================

The committed pictures of the routed layouts are given in the following
table. Those of hunan_pce8 come from ``make route-picture
DESIGN=hunan_pce8``. The same script on hunan_pce8_b gives a picture
byte-identical to that of release 1.3, since the two differ only below
M4.

======================================== ========= ============ ===========================================
Picture                                  Release   Design       Content
======================================== ========= ============ ===========================================
runs/r08_final.png                       1.0       hunan_pce    Routed layout
doc/hunan_pce_units.png                  1.1       hunan_pce    Cells shaded by unit, without wiring, from
                                                                flow/unit_picture.py (``make unit-picture``)
runs/r16_final.png                       1.1       hunan_pce    Routed layout with its wiring
runs/r18_hunan_pce8_final.png            1.2       hunan_pce8   Routed layout
runs/r20_hunan_pce8_final.png            1.2.1     hunan_pce8   Routed layout
runs/r22_hunan_pce8_final.png            1.3       hunan_pce8   Routed layout with spares, with its M5 and
                                                                M8 straps
runs/r24_hunan_pce8_final.png            1.4       hunan_pce8   Routed layout
runs/r27_hunan_pce8_final.png            1.5       hunan_pce8   Routed layout
runs/r27_hunan_pce_final.png             1.5       hunan_pce    Routed layout
runs/r28_hunan_pce8_final.png            1.6       hunan_pce8   Routed layout
runs/r28_hunan_pce_final.png             1.6       hunan_pce    Routed layout
runs/r29_hunan_pce8_final.png            1.7       hunan_pce8   Routed layout
runs/r29_hunan_pce_final.png             1.7       hunan_pce    Routed layout
======================================== ========= ============ ===========================================
