.. ==========================================================================
.. r16_release_1_1_closure.rst    Power and area closure of release 1.1
.. ==========================================================================

=====================================================
r16 Release 1.1: power and area on the frozen outline
=====================================================

Release 1.1 takes the power and standard-cell area of release 1.0 (commit
425f376, run r14) under the goals that the lock now carries, 57.0 mW at TT
in the sustained workload and 10,800 um2 of standard cells, on the frozen
outline and pins of release 1.0. Run r15 found where the power, cells and
hold buffers of release 1.0 went, and each change below answers one of its
findings. The layout was rebuilt from RTL to GDS and ``make signoff`` was
run on it with ``SIGNOFF_FLAGS=--record`` in the working tree at commit
c3f6262. Every check of that run passed except rebuilt, which compared the
layout's abstract with the one of release 1.0 that was still committed.

1 Changes
=========

The changes are given in the following table in the order in which they
were committed.

======= ================================================================
Commit  Change
======= ================================================================
37fa7d3 Lock copied again, with the goals on power and cell area
fe4dbb3 Hold check from clk_core to the divided clocks one core cycle later
968cc11 Design review of the planned clock gates, findings G1 to G16
9c0d809 151 clock gates on register banks that the workload leaves idle
d27d6ec Extra bench for the mutants that survive on the clock-gated RTL
ad9489d Hold repair pads only the ends under its margin
7e9d8ce Scan chains stitched by clock branch, hold repair with the kit's hold cells
506819a Each clock tree rebuilt alone, core trunk SLVT within the crossing skew
7538225 West and east pins placed where release 1.0 put them
c3f6262 Floorplan check and exception table for the clock-gated netlist
======= ================================================================

1.1 Hold multipliers
--------------------

Run r15 traced 2,210 hold buffers to the output port registers. The hold
check from clk_core to clk_d4 returned to the clk_d4 edge that coincides
with the launching core edge, and the clk_d4 tree ends about 56 ps behind
the core tree at SS. No source that a divided clock edge takes changes at
the core edge that coincides with it, as the assertions of the
specification, section 4.3, state. The hold check from clk_core to clk_d4
therefore moved from ``-hold 2`` to ``-hold 3 -start``, and the one from
clk_core to clk_d2 gained ``-hold 1 -start`` (sections 4.3 and 12.1). The
exception check now takes a hold-only multiplier and searches hold paths
for it. On the release 1.0 layout at FF the worst hold on those paths went
from 93.0 and 107.3 ps to 1,093.0 and 1,107.3 ps.

1.2 Clock gates
---------------

Run r15 counted 6,228 flops that load through an enable mux on an ungated
clock, and estimated that clock gates would save about 5.7 mW. The planned
change was first worked through in the design review, section 2, whose 16
findings dropped the output ports, the context's macro word, the input
beat register, the trackers and the banks that load in every cycle. 151
gates now clock the banks listed in the specification, section 4.4: 28 on
the scheduler records, 42 on the context group entries, 64 on the lane
output queue words, 4 on the lane next registers, 4 on the NCO start
registers, 2 on the input skid slots and 7 on the pending masks. Synthesis
gives 50,539 instances against 58,631, and the equivalence proof of the
new netlist against the new RTL passes.

1.3 Extra bench
---------------

On the clock-gated RTL the locked bench catches 27 of the 30 mutants of
the draw over all modules (survivors 2, 16 and 22) and 18 of the 20 in
control logic (survivors 92 and 106). tests/hunan_pce_extra_tb.sv runs as
an extra bench of the sign-off, with three runs: dense symbol starts that
fill every record of a beam behind a long output stall (mutant 22), every
beam served alone in round-robin group order (mutant 92), and the reset
sequence in scan capture on scan_clk (mutant 16). With it the mutant check
gives 29 of 30 and 19 of 20, and the survivors are 2 and 106, as in
release 1.0 (run r11). A release counts the locked bench alone, which
gives 90% in both draws.

1.4 Scan chains and hold repair
-------------------------------

Run r15 found 2,679 hold buffers at the scan inputs of write queue
entries, on chains that ran between the branches of different clock
gates, and saw that hold repair at global routing took about 2,700
buffers for 48 ends under its margin. Every hold buffer was a BUFx2 or
BUFx4, because the dont_use list also barred the kit's hold cells. The
chains are now stitched by clock branch, each flop's branch being the
clock net at its pin before the tree, with the dividers at the head of
their chain. Hold repair may use HB1xp67 to HB4xp67, pads only the ends
under its margin, and uses 3 ps after the tree and 9 ps at global routing.
These margins are the differences between each stage's estimate and the
extracted hold of release 1.0. On the release 1.0 netlist the hold cells
fell from 6,884 to 1,066.

1.5 Clock trees
---------------

With the new gates the core tree is balanced to its gated branches, which
put its register mean at SS 15 ps later than in release 1.0 (284.2
against 269.2 ps in sign-off's clock check), and the sync_in window
shrinks as the core insertion grows (the hunan_pce specification, section
8.5). Built together, each
tree was also delayed to meet the latest one. Each of the three trees is
now built again on its own, and the trunk levels nearest the core root
are made SLVT one at a time while the estimated worst skew at the
crossing registers stays within 68 ps, which leaves 12 ps of the 80 ps
limit for the extracted routes. On the final layout the first level
already goes over that bound, as the tree stage's log gives::

  core trunk level 0: core mean 308.2 ps, worst crossing skew -64.5 ps by the estimate
  core trunk level 1: 1 buffers SLVT, core mean 303.1 ps, worst crossing skew -69.9 ps
  core trunk: 0 levels SLVT, core mean 308.2 ps

No trunk level is SLVT on the final layout.

1.6 Pins and floorplan
----------------------

With the clock-gated netlist the pin placer moved 716 of the 1,757 pins,
every stream and scan pin among them, which would break the top's routes
to the block. The floorplan now places the west and east pins from
flow/pins.tsv, which ``scripts/pin_table.py`` generated from the abstract
of release 1.0. Every pin lands at its release 1.0 place, and the 291 M6
pins of the east edge are 1 nm wider inward, because the pin placer rounds
their 69 nm to 70 nm. The clock-gated netlist fills the frozen outline to
51.0% at the floorplan, and the floorplan check now fails only above
52.5%. The enables of the input port's mask gates take d2_rst, so their
gate pins are captures of the clk_core to clk_d2 multicycle, and the
register table of the specification, section 12.1, names them.

2 Clock tree trials
===================

The clock trees were tried on the clock-gated netlist in working copies
of the flow, whose layouts were not kept. The trials are given in the
following table. The skew is the worst skew between clocks at the
crossing registers at SS with extracted parasitics, and the window side is
the smaller of the setup and hold slack of sync_in at SS for the best pair
of buffer flavours in the sync ECO's report.

=============================================== ========= ======= =========================================================
Trial                                           Crossing  Window  Outcome
                                                skew (ps) side
                                                          (ps)
=============================================== ========= ======= =========================================================
Trees built together, 3 SLVT trunk levels       88.8      --      Over 80 ps, as the clk_d2 tree came out 13 ps later. Window sum about 10 ps
Trees rebuilt alone, 1 SLVT trunk level         65.5      1.48    Flow kept, with the level count bounded by the estimate
Trees rebuilt alone, 2 SLVT trunk levels        --        1.45    No gain on the window
Trees rebuilt alone, pins not yet frozen        73.8      1.12    First make signoff of section 3, sign-off hold +1.5 ps
No buffer below the 122 small clock gates       --        --      Core mean later (317 ps), dropped
Final layout, pins frozen, no SLVT trunk level  67.9      1.94    This run, sign-off setup +1.25 ps and hold +3.22 ps
=============================================== ========= ======= =========================================================

3 Failed runs
=============

The first ``make signoff`` of the clock-gated layout, with the pins still
placed by the pin placer, ended with three failures::

  FAIL  rebuilt      0 of 1 items passed, 0 s
          fail views/hunan_pce.lef: differs from build/views/hunan_pce.lef
  FAIL  utilization at floorplan     51.03% (33600.8 of 65844.0 um2)
  FAIL  clk_core to clk_d2     336 endpoints and 30 startpoints in 19 registers (hold 1 -start); not in the table: capture u_input_port.g_mask[*].u_gate.u_cell
  MAKE SIGNOFF FAIL: 3 failed, 0 open

The abstract differed because the pins had moved, the floorplan check
held the netlist to 52% within 0.5%, and the mask gates' pins were
missing from the register table. Commits 7538225 and c3f6262 put the
pins back at their places of release 1.0 and mended the floorplan check
and the register table, as section 1.6 gives.

The run of this record then failed on rebuilt alone. The abstract of the
layout has its pins at the places of release 1.0, but the committed one
was still that of release 1.0, whose 291 east M6 pins are 1 nm narrower::

  FAIL  rebuilt      0 of 1 items passed, 0 s
          fail views/hunan_pce.lef: differs from build/views/hunan_pce.lef
  SIGNOFF FAIL hunan_pce (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
  MAKE SIGNOFF FAIL: 1 failed, 0 open

Commit bf8650f committed the new abstract, which differs from the old one
in those 291 pins alone. ``signoff run signoff/hunan_pce.toml --only
rebuilt,lock`` on the same build then passed both checks.

4 Sign-off run
==============

Each other check of the sign-off command passed. Frozen, antenna and
levels do not apply, as in release 1.0, and the record check does not
compare when it writes runs/signoff.csv. Some of its lines are the
following::

  PASS  bench        16 of 16 items passed, 204 s
  PASS  mutants      2 of 2 items passed, 1295 s
  PASS  slack        42 of 42 items passed, 609 s
  PASS  power        4 of 4 items passed, 1126 s
  PASS  ir           2 of 2 items passed, 1256 s
  PASS  drc          3 of 3 items passed, 1239 s
  PASS  exceptions   3 of 3 items passed, 1613 s
  PASS  clocks       16 of 16 items passed, 1614 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_symbol_period_cycles=7438 synth_cells=50531 die_area_um2=67089 core_area_um2=65844
    cell_area_um2=10179 wire_length_um=5.7235e+05 power_mw=54.931 period_ns=1 setup_slack_ns=0.001253
    hold_slack_ns=0.003218 timed_endpoints=63866 exceptions=14 excepted_endpoints=2718 max_delays_ns=1
    multicycles=9

The goals and the mutant items gave the following lines::

  pass power_mw | 54.931 (at most 57)
  pass cell_area_um2 | 10179 (at most 10800)
  pass all | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  note: all: 90.0% by the design's own bench alone, which is what binds at a release
  pass control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  note: control: 90.0% by the design's own bench alone, which is what binds at a release

All seven project checks passed on the final layout::

  PASS  utilization at floorplan     51.03% (33600.8 of 65844.0 um2), at most 52.5%
  PASS  SLVT share 12.96%, at most 25.0%
  PASS  clk_core to clk_d2     336 endpoints and 30 startpoints in 20 registers (hold 1 -start)
  PASS  skew between clocks at crossings 67.9 ps at most 80 over 19359 paths, g_lane[0].u_lane.entry_data[241]$_DFF_P_/CLK (clk_core, 274.6) to g_lane[0].u_output_port.tdata[113]$_DFFE_PP_/CLK (clk_d4, 342.5)
  SCAN PASS: 16 chains, 1292 shifts
  RESET SYNC PASS: order release_first, 489 cycles of known control outputs, 2 restarts
  RESET SYNC PASS: order sync_in_reset, 489 cycles of known control outputs, 2 restarts
  37 passed, 0 failed

The last line is that of the view read-back. The divided clocks rose at
E4 after each sync pulse in both orders of reset and sync, at the same
times as in run r14.

5 Before and after
==================

5.1 Cells and power
-------------------

The cells, area and power of each class are given in the following table,
for release 1.0 from run r15 and for this layout from
``scripts/power_breakdown.py`` on its final DEF, its unit map and the
sign-off power report. Power is in mW at TT in the sustained workload,
and the instances exclude fill, decap and tap cells.

======================== ======= ======== ===== ======= ======== =====
Class                    Cells   Area um2 mW    Cells   Area um2 mW
                         1.0     1.0      1.0   1.1     1.1      1.1
======================== ======= ======== ===== ======= ======== =====
Buffer macros            7       23,708.9 20.01 7       23,708.9 20.01
Context macro            1       361.2    2.82  1       361.2    2.82
Registers                15,135  5,518.8  13.43 15,135  5,518.8  9.31
Clock tree cells         530     141.5    5.71  705     165.3    4.32
Clock gates              28      9.0      0.01  179     57.4     0.09
Other logic              43,328  4,685.6  5.23  35,153  4,008.2  5.08
Port buffers             690     70.4     0.23  690     70.4     0.23
Repair_design buffers    91      12.7     0.03  111     8.5      0.02
Rebuffer cells           4,702   359.5    2.18  4,298   323.0    2.13
Hold buffers             6,884   545.3    0.42  447     27.5     0.02
Standard cells           71,388  11,342.7 27.24 56,718  10,179.2 21.21
All instances            71,396  35,412.7 50.07 56,726  34,249.2 44.03
======================== ======= ======== ===== ======= ======== =====

Sign-off adds the specification's 10.90 mW of the macros to the
instances, for 60.97 mW in release 1.0 and 54.93 mW now. The registers,
clock tree and clock gates draw 5.43 mW less, against the 5.7 mW that run
r15 estimated. Registers synthesized with an enable (``$_DFFE_PP_`` in
their names) fell from 6,358 to 2,133 in the routed netlist.

The hold buffers by the pin at which their chain ends are given in the
following table.

========================================= ===== =====
Endpoint                                  1.0   1.1
========================================= ===== =====
D of output port registers                2,210 44
SI of write queue entries                 2,679 44
Other SI                                  599   299
D of pass-through first stage             65    7
pt_out ports                              926   1
D of clk_d2 registers read from clk_core  16    0
Other D                                   19    19
Macro inputs                              226   30
Logic inputs                              144   3
Total                                     6,884 447
========================================= ===== =====

Of the 447, 112 were inserted at the clock tree stage and 335 at global
routing, and 427 are HB1xp67 to HB4xp67 cells.

5.2 Timing
----------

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

Setup at every corner of func mode and hold at SS are those of sync_in.
Hold at TT and FF is that of a lane scan input
(``g_lane[2].u_lane.u_cmul.real_cosine_high[12]$_DFF_P_/SI``), where
release 1.0 had a write queue scan input. The sync_in window at SS, setup
and hold slack together, went from 8.0 to 4.5 ps. Its two clock terms
grew from 89.1 to 92.6 ps with the later core tree (the hunan_pce
integration notes, section 2.3).

The worst setup and hold slack of each pair of launching and capturing
clocks are given in the following table in ps. They were made by the
clock pair script on the final layout, one corner and mode per session
with the extracted parasitics of the views.

===== ====== ======== ======== ======== ================================================= ======== ============================================================
Mode  Corner From     To       Setup    Setup endpoint                                    Hold     Hold endpoint
===== ====== ======== ======== ======== ================================================= ======== ============================================================
func  SS     clk_core clk_core +1.25    ``u_clocks.sync_capture$_DFF_P_/D``               +3.22    ``u_clocks.sync_capture$_DFF_P_/D``
func  SS     clk_core clk_d2   +537.75  ``g_beam[5].u_write_queue.space$_DFF_P_/D``       +975.32  ``u_input_port.skid_data[41]$_DFF_P_/SI``
func  SS     clk_core clk_d4   +1803.15 ``g_lane[3].u_output_port.tuser[2]$_DFFE_PP_/D``  +1003.05 ``g_lane[1].u_output_port.tdata[116]$_DFFE_PP_/D``
func  SS     clk_d2   clk_core +1216.69 ``u_context.last_lane[1]$_DFFE_PP_/D``            +89.14   ``g_beam[4].u_write_queue.published_pointer[2]$_DFFE_PP_/D``
func  SS     clk_d2   clk_d2   +607.37  ``u_input_port.ready$_DFF_P_/D``                  +26.71   ``g_beam[6].u_write_queue.g_entry[3].sym_start$_DFF_P_/SI``
func  SS     clk_d4   clk_core +270.27  ``g_lane[3].u_lane.rd_en$_DFFE_PP_/D``            +103.01  ``u_resets.d4_seen$_DFF_P_/D``
func  SS     clk_d4   clk_d4   +1399.70 ``g_lane[3].u_output_port.tdata[77]$_DFFE_PP_/D`` +26.36   ``u_resets.u_d4_sync.u_stage2/D``
func  TT     clk_core clk_core +17.96   ``u_clocks.sync_capture$_DFF_P_/D``               +10.96   ``g_lane[2].u_lane.u_cmul.real_cosine_high[12]$_DFF_P_/SI``
func  TT     clk_core clk_d2   +672.69  ``g_beam[5].u_write_queue.space$_DFF_P_/D``       +986.19  ``u_input_port.skid_data[41]$_DFF_P_/SI``
func  TT     clk_core clk_d4   +2162.20 ``g_lane[3].u_output_port.tuser[2]$_DFFE_PP_/D``  +986.76  ``g_lane[1].u_output_port.tdata[116]$_DFFE_PP_/D``
func  TT     clk_d2   clk_core +1446.15 ``u_context.last_lane[1]$_DFFE_PP_/D``            +60.22   ``g_beam[4].u_write_queue.published_pointer[2]$_DFFE_PP_/D``
func  TT     clk_d2   clk_d2   +741.73  ``u_input_port.ready$_DFF_P_/D``                  +14.30   ``g_beam[6].u_write_queue.g_entry[3].sym_start$_DFF_P_/SI``
func  TT     clk_d4   clk_core +484.04  ``g_lane[3].u_lane.rd_en$_DFFE_PP_/D``            +69.88   ``u_resets.d4_seen$_DFF_P_/D``
func  TT     clk_d4   clk_d4   +1551.76 ``g_lane[3].u_output_port.tdata[77]$_DFFE_PP_/D`` +14.06   ``u_resets.u_d4_sync.u_stage2/D``
func  FF     clk_core clk_core +27.22   ``u_clocks.sync_capture$_DFF_P_/D``               +3.66    ``g_lane[2].u_lane.u_cmul.real_cosine_high[12]$_DFF_P_/SI``
func  FF     clk_core clk_d2   +749.76  ``g_beam[5].u_write_queue.space$_DFF_P_/D``       +989.66  ``u_input_port.ready$_DFF_P_/D``
func  FF     clk_core clk_d4   +2365.57 ``g_lane[3].u_output_port.tuser[4]$_DFFE_PP_/D``  +976.82  ``g_lane[3].u_output_port.tdata[121]$_DFFE_PP_/D``
func  FF     clk_d2   clk_core +1566.39 ``u_context.last_lane[0]$_DFFE_PP_/D``            +46.07   ``g_beam[0].u_write_queue.published_pointer[2]$_DFFE_PP_/D``
func  FF     clk_d2   clk_d2   +770.23  ``u_passthrough.stage1_q[490]$_DFF_P_/D``         +6.88    ``u_input_port.pending_mask[91]$_DFF_P_/SI``
func  FF     clk_d4   clk_core +600.76  ``g_lane[3].u_lane.rd_en$_DFFE_PP_/D``            +49.92   ``u_resets.d4_seen$_DFF_P_/D``
func  FF     clk_d4   clk_d4   +1631.33 ``g_lane[3].u_output_port.tdata[77]$_DFFE_PP_/D`` +8.89    ``u_resets.u_d4_sync.u_stage2/D``
shift SS     scan_clk scan_clk +4683.15 ``scan_out[8]``                                   +5.28    ``u_clocks.sync_capture$_DFF_P_/D``
shift TT     scan_clk scan_clk +4839.07 ``scan_out[8]``                                   +10.96   ``g_lane[2].u_lane.u_cmul.real_cosine_high[12]$_DFF_P_/SI``
shift FF     scan_clk scan_clk +4922.07 ``scan_out[8]``                                   +3.66    ``g_lane[2].u_lane.u_cmul.real_cosine_high[12]$_DFF_P_/SI``
===== ====== ======== ======== ======== ================================================= ======== ============================================================

Hold from clk_core to clk_d4 went from +125.05 to +1003.05 ps at SS, and
from clk_core to clk_d2 from +18.63 to +975.32 ps, with the check one core
cycle later. Every path between clocks keeps at least 46 ps of hold. In func
mode the table gives sign-off's worst slacks. In shift mode at SS it gives
+5.28 ps of hold on sync_in, where sign-off gives +13.42 ps. Release 1.0
showed the same kind of gap (+8.05 against +16.83 ps), and its cause was
not looked into.

5.3 Clocks
----------

The clock script (``make check-clocks`` with extracted parasitics) passed
in all six cases. Its figures are given in the following table in ps,
insertion as the latest arrival and skew among the registers and macros of
each tree.

========= ========= ========= ========= ========= ========= ========= =========
Case      clk_core  clk_core  clk_d2    clk_d2    clk_d4    clk_d4    Across
          insertion skew      insertion skew      insertion skew      clocks
========= ========= ========= ========= ========= ========= ========= =========
func SS   330.6     70.4      369.4     31.6      371.0     12.0      67.9
func TT   251.1     53.6      284.9     26.0      286.1     8.1       53.6
func FF   206.6     44.1      239.8     23.1      240.9     6.5       48.4
shift SS  333.8     70.4      339.6     31.6      309.1     12.0      --
shift TT  253.1     53.6      263.8     26.0      241.6     8.1       --
shift FF  207.8     44.1      222.3     23.1      205.1     6.5       --
========= ========= ========= ========= ========= ========= ========= =========

Against release 1.0 (run r14) the clk_core insertion at SS grew from 313.9
to 330.6 ps, 19.4 ps under its limit, and the skew across clocks at SS
fell from 75.7 to 67.9 ps. The clk_d2 skew grew from 20.6 to 31.6 ps,
its latest register being a skid slot of the input port behind its gate.

6 Layout
========

The routed layout is in runs/r16_final.png (``make route-picture``), and
the placed cells by unit in doc/hunan_pce_units.png. The macro band, the
pass-through strips and the unit regions are where release 1.0 had them.

.. image:: r16_final.png
   :width: 500

7 Not checked
=============

No whole ``make signoff`` has been run with the committed abstract of
commit bf8650f. The rebuilt and lock checks were run alone on the build of
this record, and the other checks of the sign-off command and the project
checks are those of the run above. The trials of section 2 were judged by
their clock and window figures alone. Glitch power is left out, and the
macros' power is the specification's estimate. Why the clock pair script
and sign-off differ on sync_in in shift mode was not found. The assertion
``context_when_asked`` in pce_lane fails at the first edge when the RTL
starts from a random state, before reset has acted, in the locked bench as
well as in the extra bench, so the sign-off's RTL runs start from all
ones.
