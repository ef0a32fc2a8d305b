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
specification, section 8.1).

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

The ports behave as follows while a reset is in progress. The figures are
those of the hunan_pce interface document, section 7.2.

=============== ==============================================================
Port            Behaviour
=============== ==============================================================
s_axis_tready   Falls on a clk_d2 edge within 8 clk_core cycles of a reset input falling, and no beat is accepted while the engine is in reset
mN_axis_tvalid  Falls on a clk_d4 edge within 12 clk_core cycles, and a group symbol in progress is cut off without its last beat
pt_out          Unaffected
scan_out        0 while scan_mode is 0
=============== ==============================================================

A beat accepted before s_axis_tready falls may be lost. After all resets
are released, s_axis_tready rises within 48 clk_core cycles. The FFT must
drop a group symbol that was cut off, and takes the next one from its first
beat (tuser[7] at 1).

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
must arrive before that slot's start beat. A write that arrives earlier is still applied
in stream order, and may change group symbols of the previous slot that
have not yet started (the hunan_pce interface document, section 3.4).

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

The block is handed off in the views given in the following table. The
Makefile builds all of them from a clean checkout.

========= ====================================================================
View      Content
========= ====================================================================
GDS       Layout of the block, merged with the kit's standard-cell layouts
LEF       Abstract with the outline, pins, routing obstructions on M1 to M7 and the power pins
Liberty   Timing model of the block, one for each mode (func and shift) at SS and at FF
Netlist   Verilog netlist of the routed block, with scan chains and clock trees
SPEF      Parasitics extracted from the routed block
SDC       Constraints of each mode, with the port budgets and the exceptions between clocks
========= ====================================================================

The kit has no layout of the macros, and gives them a typical timing view
only. The Liberty models and
every timing figure that passes through a macro are therefore estimates,
derated by 10% at sign-off. The timing exceptions in the SDC, between
clocks and at the ports, are listed in the hunan_pce specification,
section 12.
