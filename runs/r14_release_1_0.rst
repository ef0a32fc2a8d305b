.. ==========================================================================
.. r14_release_1_0.rst    Compared clean build and release run of 1.0
.. ==========================================================================

=====================================================
r14 Release 1.0: compared clean build and release run
=====================================================

Release 1.0 is commit 425f376. It was cloned afresh into a folder that
holds the locked limits beside it, as CI has them, and built there from RTL
to GDS by ``make signoff`` without ``--record``, so that the lock, the
goals and the record of runs/signoff.csv were all compared. The sign-off
command was then run with ``--release`` on that build. The record of
runs/signoff.csv had been renewed just before by a working-tree run with
``SIGNOFF_FLAGS=--record`` on the same commit's flow, which left the file
unchanged.

1 Repeatability
===============

The clean build reproduced the layout of run r08 byte for byte: the final
DEF has the sha256 62996fa3c8cd680b... in r08, in the working-tree build of
this session and in this clean build, and the final netlist and the unit
picture are the same too. The flow runs each stage at a fixed thread count
(four for the router, one for each timing session), and no figure moved,
so the record check compared 17 figures and passed.

2 make signoff
==============

The clean build took 35 minutes (232 minutes of processor time) and ended
with the following lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        42 of 42 items passed, 329 s
  PASS  drc          3 of 3 items passed, 991 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 59 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_symbol_period_cycles=7438 synth_cells=58623 die_area_um2=67089 core_area_um2=65844
    cell_area_um2=11343 wire_length_um=5.7922e+05 power_mw=60.97 period_ns=1 setup_slack_ns=0.00236
    hold_slack_ns=0.005645 timed_endpoints=63564 exceptions=13 excepted_endpoints=2382 max_delays_ns=1
    multicycles=8
  SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels
  PASS  sign-off command      SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels
  PASS  floorplan
  PASS  flavors
  PASS  exceptions
  PASS  clocks
  PASS  scan
  PASS  reset-sync
  PASS  views
  MAKE SIGNOFF PASS

Frozen, antenna and levels do not apply: the configuration freezes
nothing, the kit has no antenna rules and the block holds no hardened
block. The goals are the throughput (7,438 cycles against 8,900) and the
die area (67,089 um2 against 67,090).

3 Release run
=============

``signoff run signoff/hunan_pce.toml --release --out build/signoff/release``
on the build of the clean checkout took 25 minutes and ended with the
following lines. The pending list was empty, so nothing was open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  drc          3 of 3 items passed, 982 s
  PASS  exceptions   3 of 3 items passed, 1409 s
  PASS  clocks       16 of 16 items passed, 1410 s
  PASS  sdc          21 of 21 items passed, 1411 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 72 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of the clean build above. Among its notes, the sdc
check names the reset inputs as timed by set_max_delay alone, with no port
budget, as the specification intends (section 12.2).

4 Slack between clocks
======================

The worst setup and hold slack of each pair of launching and capturing
clocks, in each mode and corner, is given in the following table in ps.
It was made by ``make clock-pairs`` on the final layout of the clean build,
one corner and mode per session with the extracted parasitics of the views,
which gives sign-off's worst slacks at SS (+2.36 and +5.64 ps). In shift
mode every flop runs on scan_clk.

===== ====== ======== ======== ======== ================================================= ======= ==========================================================
Mode  Corner From     To       Setup    Setup endpoint                                    Hold    Hold endpoint
===== ====== ======== ======== ======== ================================================= ======= ==========================================================
func  SS     clk_core clk_core +2.36    ``u_clocks.sync_capture$_DFF_P_/D``               +5.64   ``u_clocks.sync_capture$_DFF_P_/D``
func  SS     clk_core clk_d2   +316.08  ``u_input_port.pending_mask[221]$_DFFE_PP_/D``    +18.63  ``u_input_port.skid_data[70]$_DFFE_PP_/SI``
func  SS     clk_core clk_d4   +1664.12 ``g_lane[1].u_output_port.tuser[2]$_DFFE_PP_/D``  +125.05 ``g_lane[1].u_output_port.tdata[14]$_DFFE_PP_/D``
func  SS     clk_d2   clk_core +1216.77 ``u_context.last_lane[0]$_DFFE_PP_/D``            +99.74  ``u_resets.d2_seen$_DFFE_PP_/D``
func  SS     clk_d2   clk_d2   +606.94  ``u_input_port.ready$_DFF_P_/D``                  +23.54  ``g_beam[2].u_write_queue.g_entry[3].mask[8]$_DFF_P_/SI``
func  SS     clk_d4   clk_core +263.69  ``g_lane[1].u_lane.rd_en$_DFFE_PP_/D``            +100.03 ``u_resets.d4_seen$_DFF_P_/D``
func  SS     clk_d4   clk_d4   +1201.23 ``g_lane[3].u_output_port.tdata[21]$_DFFE_PP_/D`` +25.95  ``u_resets.u_d4_sync.u_stage2/D``
func  TT     clk_core clk_core +22.05   ``u_clocks.sync_capture$_DFF_P_/D``               +13.30  ``u_clocks.sync_capture$_DFF_P_/D``
func  TT     clk_core clk_d2   +522.78  ``u_input_port.pending_mask[230]$_DFFE_PP_/D``    +18.13  ``u_input_port.skid_data[70]$_DFFE_PP_/SI``
func  TT     clk_core clk_d4   +2083.97 ``g_lane[1].u_output_port.tuser[2]$_DFFE_PP_/D``  +66.40  ``g_lane[1].u_output_port.tdata[95]$_DFFE_PP_/D``
func  TT     clk_d2   clk_core +1447.17 ``u_context.last_lane[0]$_DFFE_PP_/D``            +69.22  ``u_resets.d2_seen$_DFFE_PP_/D``
func  TT     clk_d2   clk_d2   +719.43  ``pt_out[118]``                                   +12.10  ``g_beam[2].u_write_queue.g_entry[3].mask[8]$_DFF_P_/SI``
func  TT     clk_d4   clk_core +477.31  ``g_lane[1].u_lane.rd_en$_DFFE_PP_/D``            +68.56  ``u_resets.d4_seen$_DFF_P_/D``
func  TT     clk_d4   clk_d4   +1420.08 ``g_lane[3].u_output_port.tdata[52]$_DFFE_PP_/D`` +13.80  ``u_resets.u_d4_sync.u_stage2/D``
func  FF     clk_core clk_core +30.69   ``u_clocks.sync_capture$_DFF_P_/D``               +5.67   ``g_beam[4].u_write_queue.write_index[8]$_DFFE_PP_/SI``
func  FF     clk_core clk_d2   +637.98  ``u_input_port.pending_mask[230]$_DFFE_PP_/D``    +16.95  ``g_beam[0].u_write_queue.g_entry[0].data[60]$_DFF_P_/SI``
func  FF     clk_core clk_d4   +2317.82 ``g_lane[1].u_output_port.tuser[2]$_DFFE_PP_/D``  +31.71  ``g_lane[2].u_output_port.tdata[60]$_DFFE_PP_/D``
func  FF     clk_d2   clk_core +1575.24 ``u_context.last_lane[0]$_DFFE_PP_/D``            +50.18  ``u_resets.d2_seen$_DFFE_PP_/D``
func  FF     clk_d2   clk_d2   +753.96  ``pt_out[74]``                                    +5.72   ``g_beam[2].u_write_queue.g_entry[3].mask[8]$_DFF_P_/SI``
func  FF     clk_d4   clk_core +598.79  ``g_lane[1].u_lane.rd_en$_DFFE_PP_/D``            +49.10  ``u_resets.d4_seen$_DFF_P_/D``
func  FF     clk_d4   clk_d4   +1535.75 ``g_lane[3].u_output_port.tdata[52]$_DFFE_PP_/D`` +8.38   ``g_lane[0].u_output_port.tdata[34]$_DFFE_PP_/SI``
shift SS     scan_clk scan_clk +4517.07 ``g_lane[3].u_output_port.tdata[21]$_DFFE_PP_/D`` +8.05   ``u_clocks.sync_capture$_DFF_P_/D``
shift TT     scan_clk scan_clk +4743.17 ``g_lane[3].u_output_port.tdata[52]$_DFFE_PP_/D`` +13.15  ``u_passthrough.stage1_q[471]$_DFF_P_/D``
shift FF     scan_clk scan_clk +4864.09 ``g_lane[3].u_output_port.tdata[52]$_DFFE_PP_/D`` +5.67   ``g_beam[4].u_write_queue.write_index[8]$_DFFE_PP_/SI``
===== ====== ======== ======== ======== ================================================= ======= ==========================================================

The narrowest paths are those of the sync capture flop at SS, and hold at
FF on scan inputs (+5.67 ps) and between clk_d2 registers (+5.72 ps). Every
path between clocks has at least 16.9 ps of hold.

5 Clock script
==============

The clock script (``make check-clocks`` with extracted parasitics) passed
in all six cases. Its figures are given in the following table in ps,
insertion as the latest arrival and skew among the registers and macros of
each tree. In shift mode every tree is fed by scan_clk, and no path
crosses clocks.

========= ========= ========= ========= ========= ========= ========= =========
Case      clk_core  clk_core  clk_d2    clk_d2    clk_d4    clk_d4    Across
          insertion skew      insertion skew      insertion skew      clocks
========= ========= ========= ========= ========= ========= ========= =========
func SS   313.9     68.1      365.2     20.6      370.3     11.3      75.7
func TT   238.3     51.7      279.3     15.9      286.1     9.8       62.6
func FF   195.6     42.1      233.6     13.7      240.9     9.5       56.9
shift SS  316.9     68.1      324.5     20.6      310.9     11.3      --
shift TT  240.2     51.7      250.3     15.9      243.4     9.8       --
shift FF  196.7     42.1      210.3     13.7      206.6     9.5       --
========= ========= ========= ========= ========= ========= ========= =========

The limits are 350 ps of insertion on clk_core, 420 ps on the divided
clocks and 80 ps of skew, within a tree and across clocks at the crossing
registers.

6 Netlist simulation of the divided clocks
==========================================

The four-state simulation of the routed netlist through reset and sync
ran in both orders (``make check-reset-sync``, part of ``make signoff``)::

  order release_first, netlist from X
      40.0 ns  resets released, no sync pulse yet
      61.5 ns  E0, sync_in sampled at 1
      90.0 ns  both divided clocks rose at E4 and kept their phase for 24 cycles
     550.5 ns  E0, sync_in sampled at 1
     579.0 ns  both divided clocks rose at E4 and kept their phase for 24 cycles
  RESET SYNC PASS: order release_first, 489 cycles of known control outputs, 2 restarts

  order sync_in_reset, netlist from X
      11.5 ns  E0, sync_in sampled at 1
      40.0 ns  both divided clocks rose at E4 and kept their phase for 24 cycles
      81.0 ns  resets released after the sync pulse
     540.5 ns  E0, sync_in sampled at 1
     569.0 ns  both divided clocks rose at E4 and kept their phase for 24 cycles
  RESET SYNC PASS: order sync_in_reset, 489 cycles of known control outputs, 2 restarts

The scan shift through all 16 chains passed as well (``SCAN PASS: 16
chains, 1258 shifts``), and the views read back with 37 passed, 0 failed.

7 Picture
=========

The layout is that of run r08, whose routed picture is runs/r08_final.png.
doc/hunan_pce_units.png, rebuilt by ``make unit-picture`` from the final
DEF of this clean build, was the same file as the committed one.

8 Not checked
=============

DRC covered the default draw of 140 windows in both runs, and about 367
windows over the draws of run r13. Capture mode is not timed. The timing
models were compared with flat timing of the block alone, not at a top.

9 After the release
===================

Commit 456c430 moved the kit and macro view reading of the timing checks,
the clock pair report and the views into one script. On the release
layout the views came out the same byte for byte, and the checks and the
report gave the same lines. ``make signoff`` in the working tree on that
commit, with the lock beside it, then gave SIGNOFF PASS with 31 checks,
the same figures and all eight project checks passed (MAKE SIGNOFF PASS,
29 minutes).
