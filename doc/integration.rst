.. ==========================================================================
.. integration.rst    Integration notes of the post-compensation engine
.. ==========================================================================

============================
hunan_pce integration notes
============================

1 Design
========

hunan_pce is the uplink timing and Doppler post-compensation engine of the
gNB baseband SoC, one of four on the chip. It takes the samples of seven
receive beams from one AXI4-Stream on its west edge, cuts up to three
timing-group windows of 1,024 samples from every symbol of every beam,
derotates each window and delivers it on one of four AXI4-Stream outputs to
the shared FFT on its east edge. The precoder's 512-bit downlink bus
crosses the block from south to north. The ports and their behaviour are
stated in the hunan_pce interface document, and the sizes and budgets in
the hunan_pce specification. These notes collect what the chip team must
provide and may rely on.

2 Clocks and sync
=================

2.1 Clocks
----------

The block needs clk_core and, for test, scan_clk. It makes clk_d2 and
clk_d4 itself. The clocks are given in the following table.

=========== ========= ====================================================
Clock       Frequency Source and use
=========== ========= ====================================================
clk_core    1.0 GHz   Port, from the SoC PLL. Buffers, context, scheduler, lanes
clk_d2      500 MHz   clk_core divided by 2. Input stream and pass-through bus
clk_d4      250 MHz   clk_core divided by 4. FFT outputs
scan_clk    100 MHz   Port. Every flop in scan shift
=========== ========= ====================================================

The insertion delay inside the block is at most 350 ps on clk_core and 420
ps on the divided clocks, from the clk_core pin (the hunan_pce
specification, section 8.1). The measured insertion delays and skews of
the layout of release 1.7 are given in the following table, in ps. The
insertion delay is the latest arrival with on-chip variation, and the skew
is the spread of the arrivals, macros included. The top balances the
clock of its interface registers to the mean of the register arrivals of
the port's clock.

========= ============ ======= ============ ======= ============ =======
Clock     SS insertion SS skew TT insertion TT skew FF insertion FF skew
========= ============ ======= ============ ======= ============ =======
clk_core  341.9        62.9    259.6        48.1    213.6        39.9
clk_d2    383.7        22.1    293.1        19.4    245.3        18.7
clk_d4    378.2        7.9     290.6        6.3     243.5        5.5
========= ============ ======= ============ ======= ============ =======

The core tree is balanced to the branches of its clock gates. The buffer
and context macros are clocked from 255.2 ps at SS, ahead of the core
registers (277.5 to 318.1 ps), and the other end of the clk_core skew is
the sync capture clock (318.1 ps). The clk_d2 registers are clocked from
333.4 to 355.5 ps and the clk_d4 registers from 341.5 to 349.4 ps at SS.
The port budgets of clk_core count from a register clocked at 296.8 ps at
SS, midway between its early and late arrivals, and those of scan_clk in
shift from one at 308.9 ps, from the sign-off run of the same layout. The
other figures come from the clock script of run r29 (``make
check-clocks`` on the final layout of release 1.7), which gives every
corner and mode.

2.2 Sync and the phase of the divided clocks
--------------------------------------------

sync_in is a one-cycle pulse on clk_core that restarts the block's
dividers. Let E0 be the rising clk_core edge at which sync_in is sampled
high. clk_d2 and clk_d4 both rise on edge E4, and then on every second and
every fourth clk_core edge after it. A pulse that finds the dividers
already in this phase changes nothing, and a restart never shortens a high
phase, a low phase or a period of a divided clock. The rules, including
pulses that arrive during a restart, are in the hunan_pce interface
document, section 7.1.

The top must give one sync pulse before it sends traffic, because the phase
of the divided clocks is undefined before it. The neighbours on the divided
clocks (the stream source, the FFT and the precoder) keep their own
dividers, restarted by the same pulse, so that their clk_d2 and clk_d4 rise
on the same clk_core edges as the block's. The pulse must reach every
engine and every neighbour in the same clk_core cycle.

The port budgets are counted from the mean arrival of the clock at the
block's registers (the hunan_pce specification, section 8.5). The ports on
clk_d2 and clk_d4 are timed against the divided clock of the same phase at
the boundary, so the top must clock the neighbours' interface registers
from trees that match the block's insertion delay.

2.3 sync_in timing
------------------

sync_in is captured by one flop next to its pin on the west edge, clocked
near the clk_core register mean. The top has 900 ps of the 1,000 ps cycle
for the pulse, and must hold it for 60 ps after the edge, both counted from
the mean clk_core arrival at the block's registers. Inside the block the
window is narrow, because the on-chip variation of two clock paths of
about 300 ps comes off it. The input delays count from the clock of the
register nearest the mean (``g_lane[2].u_lane.u_cmul.imag_sine_high[19]``
at SS), and the timer gives no credit for the part of the tree that it
shares with the capture flop. The budget is given in the following table
at SS, in ps, from the setup and hold paths of the sync capture flop in
the sign-off timing reports of run r29. Each clock and data term is
its late arrival less its early one, the two being read from the setup
and the hold path.

=============================================== ======= ==================================
Term                                            Window  Source
=============================================== ======= ==================================
clk_core period                                 1,000
Input delay, 900 maximum less 60 minimum        -840
Setup and hold uncertainty                      -40     30 + 10
Setup and hold time of the capture flop         -20.4   22.7 - 2.3, SLVT SDFHx4
Reference register clock, late less early       -46.9   320.2 - 273.3
Capture flop clock, late less early             -47.5   341.9 - 294.4
Port buffer and wire, late less early           -2.2    19.7 - 17.5
Setup and hold slack together                   3.0     +1.80 and +1.20 reported
=============================================== ======= ==================================

The terms are read to 0.1 ps and add up to the reported 3.0 ps. The sync
ECO chose an SLVT BUFx2 as the port buffer on sync_in, and SLVT, SLVT and
RVT flavours for the three buffers of the capture clock. The block leaves
+1.8 ps of setup and +1.2 ps of hold at SS, and +18.2 ps and +27.3 ps of
setup at TT and FF, so the
900 ps and 60 ps bounds must be met with no margin taken from the
block. The pulse must reach every engine and neighbour in
the same clk_core cycle (section 2.2).

3 Reset and start-up
====================

3.1 Resets
----------

rst_core_n, rst_d2_n and rst_d4_n are asynchronous, active-low inputs,
released synchronously inside the block. Any one of them resets the whole
stream engine (input port, write queues, context enables, scheduler, lanes
and output ports), and the engine leaves reset only when all three are
released. The pass-through bus and the dividers have no reset. Each reset
input must be held low for at least 32 clk_core cycles while the dividers
run. sync_in may be pulsed while any reset is asserted, and acts the same
as without a reset.

The ports behave as follows while a reset is in progress, counted from
edge R, the first clock edge that samples any reset input low. The exact
figures and their conditions are those of the hunan_pce interface
document, section 7.2, and the testbench checks them cycle by cycle.

=============== ==============================================================
Port            Behaviour
=============== ==============================================================
s_axis_tready   0 from the second clk_d2 edge after edge R (three or four clk_core cycles), until the release
mN_axis_tvalid  0 from the second clk_d4 edge after edge R (five to eight clk_core cycles). A waiting beat stays valid and unchanged up to that edge, and a group symbol in progress is then cut off without its last beat
pt_out          Unaffected
scan_out        0 while scan_mode is 0
=============== ==============================================================

A beat accepted on or before the second clk_d2 edge after edge R may be
lost. After the release, s_axis_tready rises on the 17th clk_d2 edge after
the first clk_d2 edge that samples rst_core_n high, the 18th after the one
that samples rst_d2_n high, or the 19th after the first clk_d4 edge that
samples rst_d4_n high, whichever is latest. With all three released
together that is 38 to 41 clk_core cycles. These figures hold while the
dividers run in the phase that the sync pulse set. The FFT must drop a
group symbol that was cut off, and takes the next one from its first beat
(tuser[7] at 1).

3.2 Start-up sequence
---------------------

After power-up the top should take the following steps.

1. Start clk_core and assert the three resets.
2. Pulse sync_in once. This may be done before or during reset.
3. Hold the resets for at least 32 clk_core cycles after the pulse, then
   release them.
4. Wait for s_axis_tready, then send the configuration of each beam.
5. Start each beam's samples with a slot-start beat.

Both context sets of every beam are disabled after reset, and configuration
writes go to the shadow set. The first slot-start beat of a beam makes the
written set active. Symbol starts before it find the active set disabled
and make no group symbol, so each beam should begin with a slot-start
beat.

4 Input stream
==============

4.1 Sample packets
------------------

A sample packet carries one to four beats of one beam, with
s_axis_tuser[0] at 0 and the beam (0 to 6) in s_axis_tdest. Each beat
carries four consecutive samples, the earliest in bits 31 to 0. The source
interleaves the packets of different beams. A write queue takes one sample
per clk_core cycle, which is one beat every second clk_d2 cycle, so a long
run of one beam's beats halves the input rate. Longer packets are accepted
but delay the other beams.

The block has seven beams. A packet with s_axis_tdest at 7 names no beam of
this build and is accepted and dropped, samples and configuration commands
alike, so the source must map its beams to 0 to 6.

The input port accepts up to 4 samples per clk_d2 cycle, 2.0 per clk_core
cycle, against 0.860 needed for seven beams at 122.88 Msps. Outside reset,
s_axis_tready falls when the write queue of the beam in progress is full.
This happens when one beam is sent faster than its queue drains, or when
the overwrite guard holds the beam (the hunan_pce interface document,
section 6.2). A source that cannot be stalled must keep the FFT outputs
ready, because a stalled FFT output stalls the input once the buffers
fill.

4.2 Symbol and slot starts
--------------------------

The beat that carries the first sample of a symbol after its cyclic prefix
is marked with s_axis_tuser[1] (symbol start). The symbol-start beat of
symbol 0 of a slot is marked with s_axis_tuser[2] (slot start) and counts
as a symbol start. The cyclic prefix is 72 samples, or 136 samples on the
symbols that carry the long prefix. Both are multiples of four, so every
symbol starts at sample 0 of a beat. The symbol-start beats of one beam are
then 1,096 or 1,160 samples apart, and the four symbol-start records of a
beam rely on that spacing (the hunan_pce specification, section 9.3).

4.3 Configuration
-----------------

A configuration packet has s_axis_tuser[0] at 1, and each beat is one
command for beam s_axis_tdest, applied in stream order with that beam's
samples. A context write sets a group's enable, window offset, frequency
word and phase in the beam's shadow set. The software offsets lie between 0
and 512 samples.

At a slot-start beat the beam's sets swap, and the old active set becomes
the shadow. Software writes that shadow set no earlier than the
symbol-start beat of symbol 3 of the slot that made it the shadow. By then
every group symbol bound to it has started. A write meant for the next slot
must arrive before that slot's start beat. A write that arrives earlier is
still applied in stream order, and changes only the group symbols of the
previous slot whose windows are not yet complete. It can wait inside the
block, with the beam's samples and the next context write behind it, until
the group symbols whose windows may be complete have been granted a lane,
or for a few cycles while the block finds the windows of its set that are
complete behind an incomplete one of the other set, so s_axis_tready can
stay low meanwhile. A group symbol takes its whole context as it stands
when its window is complete. A beam keeps that context for such early
windows of one set and group at a time (the hunan_pce interface document,
sections 3.4 and 4.1).

5 FFT outputs
=============

Each output delivers group symbols as packets of 256 beats with the tag in
mN_axis_tuser (beam, group, error flags and first beat). Group symbols of
different beams or groups may arrive in any order and on any output, and
the FFT matches them by the tag. Those of one beam and group arrive in the
order of their symbol starts. The FFT may hold mN_axis_tready low for any
time. No sample is lost, but the input stalls once the buffers fill.

6 Pass-through bus
==================

pt_in enters on the south edge and pt_out leaves on the north edge, with
pt_out[i] directly above pt_in[i]. The bus passes through exactly two
clk_d2 register stages, pin to pin. The value sampled on pt_in at a rising
clk_d2 edge is driven on pt_out after the next one, and the receiver
samples it two clk_d2 cycles after the block did. The bus has no reset and
no enable, and is unaffected by any reset of the block. Both ends have a
budget of 1,100 ps outside the block.

7 Scan
======

The scan ports are on the west edge, and every flop but the reset
synchronizers' stages is on one of 16 chains of at most 1,100 flops. The
macros are not scanned. The scan ports are given in the following table.

============= ===== ====== ====================================================
Port          Dir   Width  Use
============= ===== ====== ====================================================
scan_mode     in    1      1 selects scan_clk for every flop, static in a mode
scan_en       in    1      1 shifts the chains, also the test enable of the clock gates
scan_clk      in    1      Shift clock, 100 MHz
scan_in       in    16     Chain inputs
scan_out      out   16     Chain outputs, 0 while scan_mode is 0
============= ===== ====== ====================================================

In func mode scan_mode and scan_en are 0. In shift mode both are 1 and
every flop runs on scan_clk. Each chain holds flops of one clock domain
and needs no lockup latch. The scan ports are timed with 45% of the
scan_clk period outside the block. Capture (scan_mode at 1, scan_en at 0)
is not one of the timed modes, and its timing is not signed off.

8 Hand-off views
================

The block is handed off in the views given in the following table.
``make views`` builds them in build/hunan_pce/views from the final routed layout
(``VIEWS_LAYOUT`` names another layout folder), ``make signoff`` builds
them too, and ``make check-views`` reads the timing views back. The
abstract is also committed as views/hunan_pce.lef, and the sign-off
command compares it with each rebuild.

================================ ==========================================================
File                             Content
================================ ==========================================================
hunan_pce.gds                    Layout of the block, merged with the kit's standard-cell layouts
hunan_pce.lef                    Abstract, 289.602 x 231.66 um, with the signal pins on M4 to M6 at their edges, every layer blocked over the whole block, and VDD and VSS on the M9 straps
hunan_pce_MODE_CORNER.lib        Timing model for func and shift mode at SS, TT and FF (six files)
hunan_pce.v                      Routed netlist with scan chains, clock trees and repair buffers, without taps and fill
hunan_pce_CORNER.spef            Parasitics of the routed layout for SS, TT and FF
hunan_pce_MODE.sdc               Constraints of func and shift mode, self-contained
================================ ==========================================================

The kit gives one set of extraction rules, so the three SPEF files hold one
extraction of the routed DEF under each corner's name. It is made by
OpenROAD's extractor, which sign-off also uses. The constraints are written
by the router's timer from the mode's constraints file without its
set_driving_cell line, because the top drives the ports with its own cells.
Their port delays count from the register that the SS session finds
nearest the mean clock arrival, named as the reference pin. The LEF and
Liberty files carry no date or path, so a rebuild from the same layout
gives the same files.

The kit has no layout of the macros, and gives them a typical timing view
only. The Liberty models and every timing figure that passes through a
macro are therefore estimates, derated by 10% at sign-off. The timing
exceptions in the SDC, between clocks and at the ports, are listed in the
hunan_pce specification, section 12.

8.1 Timing models
-----------------

Each model is written in a session of its own corner and mode, from the
routed database with that corner's parasitics and the mode's constraints
without set_driving_cell. With several corners loaded, the fast model would
take the slow clock-to-output delays, and with the driving cell every arc
would include the delay of the clock port's buffer. The models contain the
following arcs.

=================== ==================================================================
Arc                 Content
=================== ==================================================================
Setup and hold      Every input against the rising edge of clk_core (scan_clk in shift), by input slew and clock slew
Clock to output     Every output from the rising clock edge, earliest and latest, by clock slew and load
Clock tree path     Earliest and latest insertion delay of the clock inside the block
Port capacitance    Load of every port inside the block
=================== ==================================================================

clk_d2 and clk_d4 are made inside the block, so the model relates the
ports of those clocks to clk_core, and their arcs hold the divider and tree
delays. The arcs do not hold the period of the divided clock, so the top
must time the ports of clk_d2 and clk_d4 over 2 and 4 clk_core cycles, for
example by multicycle paths at the block's pins. This has not been run at a
top.

The setup and hold values of the inputs already hold the 5% derate of the
block's constraints. The clock-to-output arcs do not, and take the top's
derate as any cell's arc does. A top that derates the model's checks again
counts the derate twice.

The reset inputs are bounded in the block's constraints to 1,000 ps from
the pin to the synchronizers' clears, without the clock latency
(set_max_delay -ignore_clock_latency). A model can only write that bound
as a check against clk_core that counts the clock latency, which would
allow the reset 170 to 310 ps more than the bound, so the models carry no
arc from the reset inputs. The bound stays in the SDC, and the top must
apply it to the reset pins with a set_max_delay of its own, less the delay
inside the block (at most 16.9 ps at SS, 12.2 at TT and 10.6 at FF, run
r29). The
model carries no multicycle path between clocks either, since those of
the block join internal registers only.

8.2 Read-back check
-------------------

``make check-views`` links the abstract and each model in a generated top
that brings every port of the block out, and compares the model's arcs with
flat timing of the routed netlist, with the same parasitics and
constraints, port by port. Both sides see ideal input slews, the mode's
output load and derates, no clock uncertainty and input and output delays
of 0 on the clock port's clock. An arc passes within 5 ps or 2% of its
value, whichever is larger. The check fails on a missing view, a port
missing in the model or the abstract, a pin off the outline, a missing arc,
a difference beyond that tolerance and a model arc from a reset input, and
ends with the number passed and failed.

The worst differences on the layout of release 1.7 (run r29), model less
flat in ps, are given in the following table with the number of arcs of
each class. The last column gives the reset inputs' delay inside the
block, which the model leaves to the top. The check ended with 37 passed
and 0 failed.

======== ================ =============== ============== ============== ============
Case     Setup            Hold            Output late    Output early   Reset inside
======== ================ =============== ============== ============== ============
func SS  -0.01 (653)      +0.01 (669)     +0.62 (1,065)  -0.69 (1,065)  16.9
func TT  -0.01 (653)      +0.01 (669)     +0.50 (1,065)  -0.45 (1,065)  12.2
func FF  -0.01 (653)      +0.01 (669)     +0.38 (1,065)  -0.44 (1,065)  10.6
shift SS -0.01 (669)      +0.01 (669)     +1.35 (1,081)  -0.69 (1,081)  16.9
shift TT +0.01 (669)      -0.01 (669)     +0.84 (1,081)  -0.45 (1,081)  12.2
shift FF +0.01 (669)      +0.01 (669)     +0.71 (1,081)  -0.43 (1,081)  10.6
======== ================ =============== ============== ============== ============

All arcs lie within 1.4 ps of flat timing. In release 1.5 the setup arcs
of mN_axis_tready stood up to 4.8 ps late, on the pessimistic side,
because their paths passed the nets of output ports and the model's
writer finds every input arc with each output at its largest load (46 fF)
(run r20). In release 1.6 the outputs whose nets are also read inside the
block have a buffer of their own at the pin, as in hunan_pce8 (section
11.5). In func mode the scan outputs are held at 0 and have no arcs.

9 Power and supplies
====================

The block has one supply, VDD and VSS, at 0.70 V typical. Its pins are the
M9 straps of its grid, 1.6 um wide and 229.5 um long, 41 of each net at a
pitch of 7.2 um, VDD and VSS in turn, and the abstract gives them as the
supply pins. The top must connect every strap along its length from its
own grid above M9. The figures of run r29 are given in the following
table.

======================================== ================================================
Figure                                   Value
======================================== ================================================
Power at TT, sustained workload          54.6 mW
Static drop on the block's grid, VSS     1.08% (7.5 mV), fed over all M9 straps
Static drop on the block's grid, VDD     1.20% (8.4 mV), fed over all M9 straps
Limit on the block's drop                3% on each rail
======================================== ================================================

The power comes from the sign-off command's simulated workload of the
testbench at 1.0 GHz, without cell delays, so glitch power is left out. The
kit has no power view of the macros, and their share is the estimate of
the hunan_pce specification, section 10.5. The drop of the chip's grid
down to M9 comes on top of the block's.

10 Known weaknesses
===================

The following table lists what the layout of release 1.7 leaves narrow or
unchecked, and what the top must allow for. The figures are those of run
r29.

==================================== ============================================================
Weakness                             What it means for the top
==================================== ============================================================
sync_in window of 3.0 ps at SS       The 900 ps and 60 ps input bounds must be met with no margin taken from the block (section 2.3)
Crossing skew 67.1 ps at SS          Inside the block only, within the 80 ps limit. Nothing for the top to do
clk_core insertion 342 ps at SS      8 ps under the 350 ps limit. The top balances to the arrivals of release 1.7 in section 2.1
Macro timing views typical only      Paths through the macros are estimates, derated by 10%
Reset bound not in the models        The top applies the reset inputs' set_max_delay itself (section 8.1)
Models relate all ports to clk_core  The top times clk_d2 and clk_d4 ports over 2 and 4 clk_core cycles (section 8.1)
One set of extraction rules          The three SPEF files are one extraction, and the sign-off corners differ only in their cells
Capture mode not timed               Scan capture at 100 MHz has no signed-off timing, and the clock gates follow their enables in it (section 7)
scan_en untimed at the clock gates   scan_en must be settled at the gates' test enables before the first shift edge, as at the scan flops
DRC sampled                          The default draw of 140 of the 696 windows of 10 um passed (r29)
Early context writes                 A write to a set that still has bound starts can hold s_axis_tready low until the waiting group symbols have a lane, or for a few cycles while early windows are found (section 4.3)
One early word per beam              A beam keeps the early windows of one set and group at a time. Another early window of that beam takes the context that stands once the earlier group symbols have been granted (interface document, section 3.4)
==================================== ============================================================

11 Eight-beam derivative hunan_pce8
===================================

hunan_pce8 is the same block at eight beams, with eight buffer macros and
the context macro, on a die of 303.426 x 242.730 um (the hunan_pce
specification, section 13). Its ports, their behaviour, resets, scan and
supplies are those of sections 2 to 9, with s_axis_tdest reaching beams 0
to 7 and no beam left over. Its top module is hunan_pce, as in the
seven-beam block, so a chip takes one of the two. Its views are named
hunan_pce8 (``make views DESIGN=hunan_pce8``, in build/hunan_pce8/views),
and the abstract is also committed as views/hunan_pce8.lef. Since release
1.3 its base layers hold 238 spare cells (the hunan_pce specification,
section 14), which a later fix can rewire in the metal and via masks
alone, as revision B does (section 12). The figures below come from the
final layout of release 1.7 (run r29), unless a table names release 1.2.1
(layout J of run r20, as the release runs of run r21 measured it).
hunan_pce8 is built on a netlist whose full adders on port paths alone are
split into gates, on the pins of release 1.4 (section 11.1).

11.1 Pins
---------

The pins stand on the same edges as in hunan_pce. The clock, sync and
reset pins are placed at the middle of the west edge, and the pin placer
placed the rest, so they do not stand where hunan_pce has them. Their
places are given in the following table, in um from the die's lower or
left edge. The abstract gives every pin.

Since release 1.5 the pins stay where release 1.4 put them, as a table
generated from that release's abstract places them (flow/pins_hunan_pce8.tsv),
and views/hunan_pce8.lef has the pins of release 1.4. Release 1.2.1 built
hunan_pce8 without the kit's full adder, and release 1.4 built it with the
full adder again and the adders on port paths split (section 11.5), and
the pin placer placed the pins for each netlist. Against release 1.3, 710
of the 1,757 signal pins moved in release 1.4: 154 of the 155 west pins
other than the clock, sync, reset and scan_in pins, by up to 26.0 um, and
the groups of the east edge, m2_axis_* and m3_axis_* trading places, as
the table shows. A top that was placed against the abstract of release
1.3 or earlier must take the new one.

============================ ===== ===== ================ ======
Ports                        Edge  Pins  Span             Layers
============================ ===== ===== ================ ======
clk_core, scan_clk, sync_in  West  6     121.36 to 124.52 M4 M6
and the three resets
s_axis_*                     West  137   121.62 to 179.98 M4 M6
scan_mode, scan_en           West  2     80.75 and 121.26 M4 M6
scan_in                      West  16    0.78 to 241.93   M4 M6
scan_out                     West  16    106.76 to 108.94 M4 M6
m0_axis_*                    East  139   2.06 to 79.21    M4 M6
m1_axis_*                    East  139   52.24 to 96.20   M4 M6
m2_axis_*                    East  139   20.94 to 69.42   M4 M6
m3_axis_*                    East  139   108.20 to 161.96 M4 M6
pt_in                        South 512   1.64 to 301.79   M5
pt_out                       North 512   1.64 to 301.79   M5
============================ ===== ===== ================ ======

pt_out[i] stands straight above pt_in[i], every 0.587 um.

11.2 Clocks
-----------

The clocks and their limits are those of section 2.1. The insertion
delays and skews of the final layout of hunan_pce8, from the project's
clock check on extracted parasitics in func mode (run r29), are given in
the following table, in ps.

========= ============ ======= ============ ======= ============ =======
Clock     SS insertion SS skew TT insertion TT skew FF insertion FF skew
========= ============ ======= ============ ======= ============ =======
clk_core  345.8        67.9    265.7        53.9    222.4        47.1
clk_d2    376.1        22.6    290.8        19.0    246.1        17.5
clk_d4    359.5        9.9     277.2        6.3     233.5        5.6
========= ============ ======= ============ ======= ============ =======

The clk_core skew includes the buffer and context macros, which are
clocked from 254.6 ps at SS, ahead of the registers, and its other end is
the sync capture clock. The skew between clocks at the crossings reaches
45.0 ps at SS (37.5 at TT and 35.5 at FF), within the 80 ps of the
specification. Since release 1.7 two levels of the core trunk are SLVT,
where release 1.6 had three, and the core insertion is 14.7 ps later at
SS. Since release 1.4 the clk_d2 registers on crossing paths
have a tree of their own, delayed to lag the clk_core mean by about 20
ps, and the divided clocks start from stronger divider cells (the
hunan_pce specification, section 13.5). The latencies that the timing
models give follow these trees.

11.3 sync_in timing
-------------------

sync_in is timed as in section 2.3. On the final layout of release 1.7
the block leaves +0.7 ps of setup and +0.4 ps of hold at SS, a window of
1.1 ps, as sign-off read them (run r29), against 4.4 ps in release 1.6
and 5.1 ps in release 1.5. The input delays count from the clock of
``u_scheduler.record_start[215]``, 327.5 ps late and 277.8 ps early at
SS, and the capture flop's clock arrives at 345.8 ps late and 299.2 ps
early. The sync ECO chose an SLVT BUFx3 as the port buffer and LVT, SLVT
and LVT flavours for the three buffers of the capture clock, and it keeps
the
clk_core skew within 78 ps. The terms of that window were not broken down
again; those of release 1.2.1, whose window was 4.6 ps, are given in
the following table at SS, in ps. There the input delays counted from the
clock of ``g_lane[1].u_lane.u_cmul.imag_cosine_low[9]``, from the setup
and hold paths of the sync capture flop timed as sign-off times them (run
r21).

=============================================== ======= ==================================
Term                                            Window  Source
=============================================== ======= ==================================
clk_core period                                 1,000
Input delay, 900 maximum less 60 minimum        -840
Setup and hold uncertainty                      -40     30 + 10
Setup and hold time of the capture flop         -20.4   22.6 - 2.2, SLVT SDFHx4
Reference register clock, late less early       -46.7   324.4 - 277.7
Capture flop clock, late less early             -46.2   344.0 - 297.8
Port buffer and wire, late less early           -2.2    18.5 - 16.3
Setup and hold slack together                   4.6     +2.4 and +2.2 reported
=============================================== ======= ==================================

In release 1.2.1 the sync ECO chose an SLVT BUFx3 as the port buffer. In
every release, as in hunan_pce, the 900 ps and 60 ps bounds must be met
with no margin taken from the block. sync_in's pin now meets a BUFx3,
whose input load is smaller than the BUFx4f's of release 1.3.

11.4 Power and supplies
-----------------------

The supplies are those of section 9, with 42 M9 straps of each net over
the 242.73 um height. The figures of the sign-off of release 1.7's layout
(run r29) are given in the following table.

======================================== ================================================
Figure                                   Value
======================================== ================================================
Power at TT, sustained workload          60.1 mW
Static drop on the block's grid, VDD     1.08% (7.6 mV), fed over all M9 straps
Static drop on the block's grid, VSS     0.89% (6.2 mV), fed over all M9 straps
Limit on the block's drop                3% on each rail
======================================== ================================================

The power comes from the sign-off command's simulated workload at eight
beams, which delivers 24 group symbols every 7,075 cycles, with the
limitations of section 9. Release 1.2.1 read 61.9 mW, 1.7 mW above
release 1.2's, from the netlist without the full adder and the 528
output buffers; the layout of release 1.3, with its spares, read 61.5
mW, that of release 1.4, with the full adder, 60.2 mW, that of release
1.5, with the context copies, records and guard, 60.9 mW, that of
release 1.6 60.2 mW, and that of release 1.7 reads 60.1 mW.

11.5 Timing models
------------------

The views of hunan_pce8 are made as in section 8. The model writer finds
the arcs of each input with every output at its largest load index (46
fF) and every other input at its largest slew index, and it does not
follow the arc from CON to SN inside the kit's full adder (run r20). Two
changes of release 1.2.1 keep both out of hunan_pce8's arcs: every output
whose net is also read inside the block (1,030 outputs in release 1.7,
the data outputs of the four FFT ports and pt_out, whose flops also feed
the scan chains, and seven tag and valid outputs) has a BUFx4 of its own
at the pin, and since release 1.4 the full adders on port paths
are split into gates after synthesis, where releases 1.2.1 and 1.3 left
the full adder out of the whole netlist. The clock-to-output arcs of those
outputs include the delay of that buffer. The worst differences of the
read-back check on the views of release 1.7, model less flat in ps, are
given in the following table with the number of arcs of each class (run
r29). The check ended with 37 passed and 0 failed, as on the views of
releases 1.2.1 to 1.6.

======== ============== ============== ============== ==============
Case     Setup          Hold           Output late    Output early
======== ============== ============== ============== ==============
func SS  -0.01 (653)    +0.01 (669)    +0.64 (1,065)  -0.74 (1,065)
func TT  -0.01 (653)    +0.01 (669)    -0.51 (1,065)  -0.61 (1,065)
func FF  -0.01 (653)    +0.01 (669)    -0.40 (1,065)  -0.36 (1,065)
shift SS -0.01 (669)    -0.01 (669)    +1.35 (1,081)  -0.92 (1,081)
shift TT +0.01 (669)    -0.01 (669)    +0.89 (1,081)  -0.61 (1,081)
shift FF +0.01 (669)    +0.01 (669)    +0.56 (1,081)  -0.37 (1,081)
======== ============== ============== ============== ==============

Since release 1.5 hunan_pce's adders on port paths are split too, and its
views read back within the tolerance (section 8.2).

11.6 Known weaknesses
---------------------

hunan_pce8 has the weaknesses of section 10, with its own figures. They
are given in the following table.

==================================== ============================================================
Weakness                             What it means for the top
==================================== ============================================================
Pins moved against release 1.3       A top placed against the abstract of release 1.3 or earlier must take that of release 1.4, which release 1.7 keeps (section 11.1)
sync_in window of 1.1 ps at SS       The 900 ps and 60 ps input bounds must be met with no margin taken from the block (section 11.3)
clk_core insertion 346 ps at SS      4 ps under the 350 ps limit, with a core skew of 67.9 ps against 80
Crossing skew 45.0 ps at SS          Inside the block only, within the 80 ps limit. Nothing for the top to do
Hold at FF +1.0 ps                   At a buffer macro's write data pins, against its derated 55 ps hold time, inside the block. Nothing for the top to do
Model writer's assumptions           Outputs at their largest load, other inputs at their largest slew and no arc from CON to SN in the full adder. Kept off the arcs of hunan_pce8 (section 11.5)
DRC sampled                          The default draw of 155 of the 775 windows of 10 um passed (r29); nine draws passed on release 1.3 (r22, r23)
==================================== ============================================================

12 Revision B: hunan_pce8_b
===========================

hunan_pce8_b is revision B of hunan_pce8 (the hunan_pce specification,
section 15). It is made from the routed layout of hunan_pce8 of the same
release by a scripted metal-only ECO, so a chip that has taken hunan_pce8
takes it by a change of its metal and via masks alone.

12.1 What revision B changes
----------------------------

tuser[6] of an FFT output beat is 1 when a sample of that beat, or of any
earlier beat of the same group symbol, had an uncorrectable error (the
hunan_pce interface document, section 5). tuser[6] of the last beat
(tlast at 1) therefore says whether the whole group symbol is free of
uncorrectable errors. A beat with tuser[7] at 1 that arrives before the
tlast of the group symbol in progress, which only a reset causes, ends
that group symbol incomplete, and the FFT must drop the beats that it has
of it, whatever their flags. Every other tag bit, the data, the order of
the beats and their timing are those of hunan_pce8, and so are the ports,
resets, clocks, scan and supplies of section 11.

12.2 Masks
----------

The ECO adds, removes, resizes and moves no cell, so the base layers,
with the cells and the fill in the same places, are those of hunan_pce8.
The metal and via masks of the two revisions are compared in the
following table, as the sign-off command's frozen check read them (run
r29).

===================================================== ===========================
Masks                                                 hunan_pce8_b against hunan_pce8
===================================================== ===========================
Base layers (wells, implants, Active, Gate, V0)       The same
M1, V1, M2, V2, M3                                    Differ, on 28 nets near the output ports' spare clusters
V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9    The same
===================================================== ===========================

M1 differs by the pads of the vias that reach the cell pins. The patch
uses eight spare gates of the output port clusters in the east column
(four NOR2xp33 and four AO22x1).

12.3 Pins, abstract and views
-----------------------------

The two revisions have the same pins and abstract: views/hunan_pce8_b.lef
holds the same 1,759 pin blocks as views/hunan_pce8.lef (run r29). Both
keep the pins of release 1.4 (section 11.1). The views are named
hunan_pce8_b (``make views DESIGN=hunan_pce8_b``, in
build/hunan_pce8_b/views), and hold the module hunan_pce. The timing
models differ from those of hunan_pce8 in the arcs of mN_axis_tready and
mN_axis_tuser[6], whose paths pass the patch, and read back within the
tolerance (run r29). The clock latencies and skews, the power and the IR
drop are those of hunan_pce8 (section 11), as the sign-off of both read
them in run r29.

The sync_in window is 0.6 ps at SS on hunan_pce8_b (+0.5 ps setup, +0.1
ps hold), against 1.1 ps on hunan_pce8 (run r29). sync_in's input delays
count from the clk_core register clocked nearest the mean (section 2.3),
and the new wires move clock arrivals by fractions of a ps through their
coupling, which moves that pick and the window. The patch touches no
clock net and no net of the sync capture. The 900 ps and 60 ps bounds
must be met with no margin taken from the block, as for hunan_pce8.

12.4 Known weaknesses
---------------------

hunan_pce8_b has the weaknesses of hunan_pce8 (section 11.6), since it
keeps that floorplan and every cell, and a narrower sync_in window of 0.6
ps (section 12.3). A later metal-only fix has the spares that revision B left: every
cluster but the output ports' whole, and in each output port cluster the
NAND2xp5, the BUFx2, the ties and two INVx1.
