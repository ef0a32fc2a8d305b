.. ==========================================================================
.. r15_power_breakdown.rst    Power, cells and hold buffers of release 1.0
.. ==========================================================================

================================================
r15 Power, cells and hold buffers of release 1.0
================================================

Release 1.0 (commit 425f376, run r14) draws 60.97 mW at TT in the sustained
workload and holds 11,342.7 um2 of standard cells without fill, decap and
tap cells, 3.97 mW and 542.7 um2 above the goals of release 1.1. This run
records where its power, cells and hold buffers are and what caused them.
Neither the design nor the flow was changed.

1 Method
========

``scripts/power_breakdown.py`` ran in 10 s on the final DEF of the clean
build of run r14 (sha256 62996fa3c8cd680b...), the unit map that
``scripts/unit_cells.py`` wrote from its netlist, the per-instance power
report of the sign-off power check (TT, func, the workload's activity) and
the DEF of every stage. Areas come from the kit's
``asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef`` and the two fakeram LEF files::

  python3 scripts/power_breakdown.py --def pnr/final.def --stages pnr \
    --units units/final_units.tsv --power power/instances.tsv

Registers are the DFF and SDF cells. Clock tree cells are those that the
clock tree stage names and every other cell that drives a clock net (the
three clock muxes and two divided-clock buffers of ``u_clocks``). Repair
cells are told apart by the names that the flow gives them (``port_buffer``,
``load_slew``, ``rebuffer``, ``remap``, ``hold``), and each added cell is
counted with the unit that most of the unit cells in its fan-out belong
to. A hold chain is followed forward through buffers and inverters to the
first other pin and back to the driver in front of them, and a register's
clock is traced from its clock pin to a root mux.

2 Power and cells by class
==========================

The class totals are given in the following table, with power in mW. The
standard cells come to 11,342.70 um2, the figure that sign-off reports. The
instances add up to 50.07 mW, and sign-off's 60.97 mW adds the
specification's macro figures (section 10.5) through the limits'
``power.macro_mw``, 1.5 mW for each buffer macro and 0.4 mW for the context
macro, 10.90 mW in all. The registers give sign-off's sequential power.

======================== ======= ======== ======== ======= ======
Class                    Cells   Area um2 Internal Switch  Total
======================== ======= ======== ======== ======= ======
Buffer macros            7       23,708.9 18.83    0.28    20.01
Context macro            1       361.2    2.69     0.00    2.82
Registers                15,135  5,518.8  12.50    0.89    13.43
Clock tree cells         530     141.5    2.18     3.51    5.71
Clock gates              28      9.0      0.01     0.00    0.01
Other logic              43,328  4,685.6  2.13     3.05    5.23
Port buffers             690     70.4     0.15     0.07    0.23
Repair_design buffers    91      12.7     0.01     0.02    0.03
Rebuffer cells           4,702   359.5    0.30     1.88    2.18
Hold buffers             6,884   545.3    0.32     0.10    0.42
Standard cells           71,388  11,342.7 17.59    9.52    27.24
All instances            71,396  35,412.7 39.11    9.80    50.07
======================== ======= ======== ======== ======= ======

Other logic includes 387 gates remapped by timing repair (41.3 um2) and 16
scan output gates. Leakage is 1.16 mW, of which 1.03 mW is the macros'.
An earlier partial count agrees on the macros (8 cells, 22.8 mW and 10.9
mW added), the repair and port buffers (5,483, 2.4 mW), the hold buffers
(6,884, 0.4 mW) and the 4,702 rebuffer cells. Its other figures are
corrected in the following table.

=========== =============== ================ ===================================
Class       Earlier         This run         Reason
=========== =============== ================ ===================================
Registers   15,163, 13.4 mW 15,135, 13.43 mW The 28 clock gates are counted apart
Clock tree  519, 5.7 mW     530, 5.71 mW     11 clock cells are added
Other logic 43,339, 5.3 mW  43,328, 5.23 mW  The same 11 cells
=========== =============== ================ ===================================

The 11 cells are the five clock cells of ``u_clocks``, the four scan clock
delay buffers and the two divider scan buffers.

3 Power by unit
===============

The power of each unit in mW is given in the following table. Added cells
are counted with the unit of their loads, and the macros with their ports.

=============== ========= ===== ===== ======= ===== ====== =====
Unit            Registers Clock Logic Buffers Hold  Macros All
=============== ========= ===== ===== ======= ===== ====== =====
Input port      0.53      0.26  0.09  0.14    0.00  --     1.03
Write queues    1.54      0.63  0.25  0.25    0.02  --     2.69
Buffer ports    0.00      0.24  0.02  0.03    0.00  20.01  20.30
Context         0.68      0.31  0.00  0.00    0.00  2.82   3.81
Scheduler       2.08      0.99  0.04  0.01    0.00  --     3.12
Lanes           7.09      2.78  4.19  0.97    0.01  --     15.04
Output ports    0.25      0.11  0.26  0.18    0.18  --     0.98
Pass-through    1.20      0.37  0.38  0.84    0.19  --     2.97
Clocks, resets  0.05      0.03  0.01  0.01    0.02  --     0.13
=============== ========= ===== ===== ======= ===== ====== =====

Register power is almost all internal power, most of it drawn at the clock
pin whether or not the flop loads. The lanes' 4,840 registers and the
scheduler's 1,704 draw 9.17 mW between them.

4 Hold buffers
==============

The hold buffers by the pin at which their chain ends and by the first
stage DEF that holds them are given in the following table. No hold buffer
appeared after global routing, and 49 chains end at more than one pin.

======================================== ========= ===== ============ ======= ========
Endpoint                                 Endpoints cts   route_global Buffers Area um2
======================================== ========= ===== ============ ======= ========
D of output port tdata                   508       1,562 474          2,036   178.55
D of output port tuser                   32        123   29           152     12.80
D of output port tlast                   4         12    4            16      1.37
D of other output port registers         4         4     2            6       0.50
SI of write queue entry data             1,898     1,282 617          1,899   138.64
SI of write queue entry mask             780       516   264          780     57.04
Other SI                                 556       310   289          599     45.42
D of pass-through first stage            65        0     65           65      4.74
pt_out ports                             512       0     926          926     72.67
D of clk_d2 registers read from clk_core 8         13    3            16      1.40
Other D                                  37        11    8            19      1.53
Macro inputs                             170       130   96           226     18.28
Logic inputs                             202       144   0            144     12.36
Total                                    4,776     4,107 2,777        6,884   545.29
======================================== ========= ===== ============ ======= ========

The earlier count's 2,204 at the output port registers (tdata 2,036,
tuser 152, tlast 16), 65 at the pass-through first stage and about 600 at
other scan inputs stand. Its 2,750 at the write queue entries is 2,679
(data 1,899, mask 780). Its 58 at pt_out counts only chains that reach the
port through buffers, and with the inverter behind each second-stage QN
followed, 926 buffers end at the 512 pt_out ports. Its 4,095 and 2,762 by
stage are the hold repair lines of the logs, and the stage DEFs hold 4,107
and 2,777 because setup repair inserted 12 and 15 more::

  cts.log           Found 2146 endpoints with hold violations.
                    Inserted 4095 hold buffers.
  route_global.log  worst slack min 2.87
                    Found 48 endpoints with hold violations.
                    Unable to repair all hold checks within margin.
                    Inserted 2762 hold buffers.
                    worst slack min 3.64

The buffers of the two stages end at 2,904 and 2,399 pins. The following
table gives the clock trees at both ends of each chain, a start in logic
being given by the clocks of the registers that feed it.

============================= ========================= =======
Start                         End                       Buffers
============================= ========================= =======
clk_d2 gated                  clk_d2 gated (other gate) 2,685
clk_core and clk_d4 via logic clk_d4                    2,210
clk_d2                        output port               926
clk_core                      clk_core                  430
clk_core                      macro                     223
clk_core and clk_d4 via logic logic                     139
input port                    clk_d2                    78
11 other pairs                                          193
============================= ========================= =======

The causes are the following:

- Output port registers (2,210 buffers, and 139 more that end at logic fed
  from the same clocks). Release 1.0 has ``set_multicycle_path -hold 2
  -start`` from clk_core to clk_d4, which returns the hold check to the
  clk_d4 edge that coincides with the launching core edge. The clk_d4 tree ends about
  56 ps behind the core tree at SS and 45 ps at FF (insertion figures of
  run r14), and a bit whose path is shorter than that skew plus the hold
  time and the 10 ps of hold uncertainty needs buffers. Commit fe4dbb3
  moves the check one core cycle later.
- Write queue entry scan inputs. 2,685 buffers sit on clk_d2 chains that
  start under one entry's clock gate and end under another, and the
  branches of different gates end at different times. Scan inputs are
  timed for hold in func mode too, where run r14 found +5.72 ps at FF on
  ``g_entry[3].mask[8]/SI``.
- Other scan inputs (599). These chains pass between branches of one
  tree, mostly within clk_core (430 buffers from clk_core to clk_core).
- pt_out (926) and pt_in (65). The minimum output delay is 0 ps and the
  minimum input delay 60 ps, both from the mean clk_d2 arrival, with 10 ps
  of hold uncertainty. All were inserted by the repair at global routing
  against the 5 ps margin, which began at pt_out[255] (+2.87 ps) and ended
  at +3.64 ps, still under the margin.

Every hold buffer is BUFx2 (5,394) or BUFx4 (1,490), since the dont_use
list ``*xp*_ASAP7*`` also bars the kit's hold cells (HB1xp67 to HB4xp67).
An HB1xp67 is 0.058 um2 against 0.073 um2 for a BUFx2.

5 Repair and rebuffer cells
===========================

Of the 4,702 rebuffer cells, 4,222 first appear in place.def, from
timing-driven global placement (``Total timing-driven delta area: 332.69
(+3.40%)``). Timing repair added 479 at the clock tree stage and one at
global routing. The port buffers and remapped gates appear at the clock
tree stage, and the repair_design buffers at detailed placement (54) and
the clock tree stage (37). Most rebuffer cells are in the lanes (1,357),
the pass-through (1,086) and the write queues (1,035). The rebuffer and
repair_design cells by the signal that they buffer, with its fan-out
beyond buffers and inverters, are given in the following table.

============================ ======= ===== ======== ==== ====== =======
Signal driven by             Signals Cells Area um2 mW   Median Largest
============================ ======= ===== ======== ==== ====== =======
u_passthrough.stage1_q       512     1,030 76.91    0.68 2      2
scan_en                      1       891   71.44    0.00 15,157 15,157
logic of lanes               381     519   38.43    0.30 22     224
u_input_port.beat_data       128     326   27.48    0.19 29     31
u_lane.u_ecc_decode.data     128     262   27.76    0.63 58     73
logic of write queues        164     219   21.36    0.04 32     73
u_resets.core_rst            1       62    5.12     0.00 1,013  1,013
75 other drivers             718     1,484 103.64   0.37 --     --
Total                        2,033   4,793 372.14   2.21 --     --
============================ ======= ===== ======== ==== ====== =======

Each of the pass-through's 512 first-stage signals carries about two
rebuffer cells. The scan enable tree reaches every scan flop and is static
in the workload, so it holds 71 um2 but draws no power.

6 Enable-mux registers
======================

A count made outside the repository from the routed netlist, the
workload's activity and the power report found 6,228 flops in 1,316 groups
that load through an enable mux. A clock gate's saving is estimated as the
clock-pin power of a quiet SDFHx1 (1.254 uW at 1 GHz), scaled by the
group's clock rate and idle share, less 0.438 uW for the gate. Groups with
a negative saving are left out, and for 130 flops no enable was found. The
main groups are given in the following table. The output ports save little
because clk_d4 runs at a quarter of the core rate.

========================================= ===== ====== ================
Group                                     Flops Groups Saving, est. (mW)
========================================= ===== ====== ================
Lane output queue entry_data              2,048 64     2.43
Scheduler records                         1,012 116    1.22
Context group_offset                      420   42     0.51
Context group_enable                      42    42     0.03
NCO freq and freq_next                    192   8      0.24
Lane next_dist, next_index and next_*     151   46     0.17
Scheduler trackers                        357   88     0.09
Output ports                              560   497    0.01
All groups                                6,228 1,316  5.67
========================================= ===== ====== ================

7 Checks on bad inputs
======================

The script exited with code 1 and a message on the power report without
its leakage_w column (``missing column leakage_w``), on one register's line
cut after its internal power (``3 fields, not 6``), on a unit map line cut
to two fields, on a final DEF with one net's connection left open, on a
missing unit map and on a stage folder without route_global.def.

8 Not checked
=============

The classes rest on instance names and on the DEF's clock nets, and the
causes of section 4 on the trees at the ends of each chain. No timing run
was made to confirm each buffer's path, and why global routing needed
2,762 buffers for 48 endpoints was not found. Glitch power is left out, as
the activity comes from a run without cell delays. The enable figures are
estimates and were not checked by a power run with clock gates, and the
delays of the kit's hold cells were not compared with BUFx2.
