.. ==========================================================================
.. interface.rst    Ports, stream formats and visible behaviour
.. ==========================================================================

=========================
hunan_pce interface
=========================

1 Overview
==========

hunan_pce receives the samples and the configuration of seven receive beams
on one AXI4-Stream input, cuts up to three timing-group windows of 1,024
samples from each beam's symbols, removes each group's Doppler and delivers
the windows on four AXI4-Stream outputs to the shared FFT. A 512-bit
pass-through bus crosses the block in two register stages. This document
states what is visible at the ports, and is the reference for the testbench
and the reference model. Section numbers of the specification refer to the
hunan_pce specification.

2 Ports
=======

The ports are listed in the following table. Directions are seen from the
block. Every port named with a clock is sampled or driven on the rising edge
of that clock.

================== ===== ====== ========= ==================================================
Port               Dir   Width  Clock     Function
================== ===== ====== ========= ==================================================
clk_core           in    1      --        1.0 GHz clock from the SoC PLL
scan_clk           in    1      --        100 MHz scan shift clock
sync_in            in    1      clk_core  One-cycle pulse that restarts the dividers
rst_core_n         in    1      async     Reset, active low
rst_d2_n           in    1      async     Reset, active low
rst_d4_n           in    1      async     Reset, active low
scan_mode          in    1      static    1 selects scan_clk for every register
scan_en            in    1      scan_clk  1 shifts the scan chains
scan_in            in    16     scan_clk  Scan chain inputs
scan_out           out   16     scan_clk  Scan chain outputs, 0 when scan_mode is 0
s_axis_tdata       in    128    clk_d2    Four samples, or one configuration command
s_axis_tvalid      in    1      clk_d2    Beat valid
s_axis_tready      out   1      clk_d2    Beat accepted when tvalid and tready are 1
s_axis_tlast       in    1      clk_d2    Last beat of a packet
s_axis_tdest       in    3      clk_d2    Beam of the packet, 0 to 6
s_axis_tuser       in    3      clk_d2    Bit 0 configuration, bit 1 symbol start, bit 2 slot start
mN_axis_tdata      out   128    clk_d4    Four derotated samples (N = 0 to 3)
mN_axis_tvalid     out   1      clk_d4    Beat valid
mN_axis_tready     in    1      clk_d4    FFT takes the beat
mN_axis_tlast      out   1      clk_d4    Last beat of a group symbol (beat 255)
mN_axis_tuser      out   8      clk_d4    Tag, section 5
pt_in              in    512    clk_d2    Pass-through input, south edge
pt_out             out   512    clk_d2    Pass-through output, north edge
================== ===== ====== ========= ==================================================

clk_d2 and clk_d4 are made inside the block from clk_core (section 7). The
ports on them are timed against the divided clocks at the block boundary,
which rise together with every second and every fourth clk_core edge after
a restart.

3 Input stream
==============

3.1 Beats and packets
---------------------

A beat is transferred on a rising clk_d2 edge with s_axis_tvalid and
s_axis_tready both 1. A packet is one or more beats and ends with the beat
that has s_axis_tlast at 1. s_axis_tdest and s_axis_tuser[0] are taken from
the first beat of a packet and hold for the whole packet; on later beats
they are ignored. s_axis_tuser[1] and s_axis_tuser[2] are read on every
sample beat.

A packet with s_axis_tuser[0] at 0 is a sample packet and carries samples of
beam s_axis_tdest. Each beat holds four consecutive samples, the earliest in
the lowest lane:

==================== ============================================
Bits                 Content
==================== ============================================
tdata[32k+15:32k]    I of sample k, two's complement (k = 0 to 3)
tdata[32k+31:32k+16] Q of sample k, two's complement
==================== ============================================

Samples are signed 16-bit values with full scale at 32,767. A sample packet
should be one to four beats long. Longer packets are accepted and written
in order, and they delay the other beams.

The block has seven beams, 0 to 6. A packet whose s_axis_tdest is 7 names
a beam that this build does not have. It is accepted and dropped, whatever
its kind and length, and changes no state of any beam.

3.2 Symbol and slot starts
--------------------------

A sample beat with s_axis_tuser[1] at 1 is a symbol-start beat: its sample 0
is the first sample of a symbol after its cyclic prefix. A sample beat with
s_axis_tuser[2] at 1 is a slot-start beat. It is the symbol-start beat of
symbol 0 of a slot and is treated as a symbol-start beat whatever
s_axis_tuser[1] holds. At a slot-start beat the block first swaps the
beam's active and shadow context sets and then records the symbol start,
so symbol 0 uses the set that has just become active.

Each beam counts the samples that it has received (its sample index, 16
bits, wrapping). The slot reference of a beam is the sample index of sample
0 of its last slot-start beat, and is 0 after reset.

3.3 Configuration commands
--------------------------

A packet with s_axis_tuser[0] at 1 is a configuration packet for beam
s_axis_tdest. Each of its beats is one command, applied in stream order
with the sample beats of the same beam. s_axis_tuser[2:1] are ignored on
configuration beats. A configuration packet for beam 7 is accepted and
dropped (section 3.1). The command is selected by tdata[1:0]:

========== =============== ===============================================================
tdata[1:0] Command         Effect
========== =============== ===============================================================
0          Context write   Writes the context of group tdata[5:4] in the beam's shadow set
1          Error injection XORs a mask into the stored code word of the beam's next sample
2, 3       None            The beat is accepted and ignored
========== =============== ===============================================================

A context write carries the following fields. Group 3 does not exist and a
context write to it is ignored.

============= ====== ===============================================================
Bits          Name   Content
============= ====== ===============================================================
tdata[5:4]    group  Timing group, 0 to 2
tdata[8]      enable 1 enables the group in the shadow set
tdata[73:64]  offset Window offset in samples past the symbol start, 0 to 1,023
tdata[97:74]  freq   Frequency word, signed, in units of 2^-24 cycles per sample
tdata[121:98] phase  Phase at the slot reference, unsigned, in units of 2^-24 cycles
============= ====== ===============================================================

Other bits are ignored. The offsets that the software uses lie between 0
and 512. Offsets up to 1,023 are windowed correctly but are outside the
throughput figures of the specification.

An error injection carries a 39-bit mask in tdata[102:64]. The mask is
XORed into the code word of sample 0 of the next sample beat of that beam,
on its way into the buffer, and is then cleared. A second injection before
that beat replaces the mask. It exists to test the error correction from
the ports.

3.4 Context sets
----------------

Each beam has two context sets, active and shadow, of three groups each.
Both sets of every beam start disabled after reset. Context writes go to the
shadow set. A slot-start beat swaps the sets, so the set that software wrote
during a slot is used from the next slot on. A symbol start is bound to the
set that was active when its beat arrived, and keeps it until every enabled
group of it has started.

A group symbol takes its enable, offset, frequency word and phase together,
as they stand when its window is complete, and a later context write does
not change it. A group that is disabled at a symbol-start beat and enabled
by a later write may or may not make a group symbol for that start.
Software must write a beam's shadow set no earlier than the symbol-start
beat of symbol 3 of the slot that made it the shadow. By then every group
symbol bound to it has been granted a lane. A context write that arrives
earlier is still applied in stream order and affects the group symbols of
that set whose windows are not yet complete. Such a write waits inside the
block while a group symbol of its beam and group waits for a lane and a
window of that set may be complete behind it, and for a few cycles while
the block finds the windows of that set that are complete behind an
incomplete window of the other set (section 4.1). The beam's samples and
any later context write wait with it, so s_axis_tready can fall meanwhile.
A window is found complete when its last sample has been written into the
buffer, so a write that arrives while that sample still waits in the beam's
write queue applies as well.

Windows that are complete behind an incomplete window of the other set
are early windows. The block keeps the context of early windows for one
set and group of each beam at a time, until their group symbols have been
granted or skipped. A write to a bound set of that beam meanwhile, to
another set or group or again to the same one, keeps no further early
windows. An early window of its set and group that is not already kept
then takes the context that stands once the group symbols of the earlier
starts of its beam and group have been granted.

4 Windows and derotation
========================

4.1 Group symbols
-----------------

Each symbol start of a beam, with each group g enabled in its set, makes one
group symbol. Its window is the 1,024 samples of the beam starting at sample
index S + offset, where S is the sample index of the symbol-start beat's
sample 0 and offset is the group's offset. The group symbol becomes ready
once the last sample of its window has been written into the buffer.

Group symbols of one beam and group start on the outputs in the order of
their symbol starts. The last beats of one can come after the first beats
of the next, on another output. The window of a later start can be
complete before that of an earlier start of the same beam and group only
when the two starts are bound to different sets with different offsets.
Its group symbol still starts after the earlier one. Group symbols of
different beams or groups may be delivered in any order and on any
output, and a group symbol may use any output. The testbench matches them
by the tag.

4.2 Derotation
--------------

Sample k of the window (k = 0 to 1,023) is multiplied by exp(-j 2 pi
phi_k / 2^24), with

    phi_k = phase + freq * (D + k)    (mod 2^24)

where D is the distance in samples from the slot reference to the window's
first sample, taken modulo 2^16 (D = S - slot reference + offset). The
angle is taken from the ten upper bits of phi_k, p = phi_k[23:14], as
theta = 2 pi (p + 0.5) / 1,024. Sine and cosine are the values of the
table

    T[i] = round(32767 * sin(2 pi (i + 0.5) / 1,024)),  i = 0 to 255

with q = p[9:8] and i = p[7:0]:

=== ============ ============
q   sin(theta)   cos(theta)
=== ============ ============
0   T[i]         T[255 - i]
1   T[255 - i]   -T[i]
2   -T[i]        -T[255 - i]
3   -T[255 - i]  T[i]
=== ============ ============

For an input sample x = xi + j xq the output sample is

    yi = sat16((xi * c + xq * s + 2^14) >> 15)
    yq = sat16((xq * c - xi * s + 2^14) >> 15)

with c = cos(theta), s = sin(theta), the products and sums exact, >> an
arithmetic shift, and sat16 limiting to -32,768 and 32,767.

4.3 Error correction
--------------------

Every sample is stored as a 39-bit code word: bits 31 to 0 hold the sample
({Q, I}), and bits 38 to 32 the check bits, with c_j in bit 32 + j (j = 0 to 6). Data bit d_n (n = 0
to 31) is placed at the n-th position, counted from 1, that is not a power
of two (positions 3, 5, 6, 7, 9 and so on up to 38). Check bit c_j (j = 0
to 5) is the XOR of the data bits whose position has bit j set, and c6 is
the XOR of all 32 data bits and c0 to c5.

On reading, the syndrome s is the XOR of the recomputed and the stored c0
to c5, and e is the XOR of all 39 stored bits.

===== = ============================================================================================================ =============
s     e Action                                                                                                       Flag
===== = ============================================================================================================ =============
0     0 None                                                                                                         --
any   1 Single error. If s is a data position from 1 to 38, that data bit is inverted, else the data is used as read corrected
not 0 0 Double error. The data is used as read                                                                       uncorrectable
===== = ============================================================================================================ =============

A single error with s above 38 cannot be located and is flagged as
uncorrectable, with the data used as read.

5 Outputs
=========

Output N (N = 0 to 3) delivers group symbols as packets of 256 beats. Each
beat carries four consecutive window samples in the format of section 3.1,
sample 4b + k of the window in lane k of beat b. mN_axis_tlast is 1 on beat
255. mN_axis_tvalid stays 1 until the beat is taken, and the beat does not
change while it waits. The tag is:

============== ====================================================
Bits           Content
============== ====================================================
tuser[2:0]     Beam
tuser[4:3]     Group
tuser[5]       A sample of this beat had a corrected single error
tuser[6]       A sample of this beat had an uncorrectable error
tuser[7]       First beat of the group symbol
============== ====================================================

In revision B of the eight-beam derivative (hunan_pce8_b, the
specification's section on revision B), tuser[6] of a beat is 1 when a
sample of that beat, or of any earlier beat of the same group symbol, had
an uncorrectable error. With u(k) the flag of beat k as the table above
gives it, beat b of a group symbol carries u(0) OR u(1) OR ... OR u(b), so
tuser[6] of the last beat (tlast at 1) is 0 exactly when the whole group
symbol is free of uncorrectable errors, and the FFT may drop a group symbol
from its last beat alone. A first beat (tuser[7] at 1) carries only its own
flag. A reset cuts off the group symbols in progress without their last
beat (section 7.2), so a beat with tuser[7] at 1 that arrives before the
tlast of the group symbol in progress ends that group symbol incomplete,
and the FFT must drop the beats that it has of it, whatever their flags;
otherwise it would take the cut beats and the new group symbol as one,
whose last beat carries the flags of the new group symbol alone. Every
other tag bit, the data, the order of the beats and their timing are those
of hunan_pce and hunan_pce8 (revision A), whose tuser[6] follows the table
above.

The FFT may hold mN_axis_tready low for any time. The block then stops
reading the buffers for that output and, once the buffers fill, stops
accepting input beats (section 6.2). No sample is lost.

The number of idle clk_d4 cycles between beats, and between the last beat of
one group symbol and the first beat of the next, is not fixed. It depends on
the buffer writes, which take a buffer before its reads, on the grants and
on the other lanes, so the FFT must take beats by the handshake alone. The
rate that the outputs sustain together is given in the specification,
section 9.

6 Sharing and ordering
======================

6.1 Where requests meet
-----------------------

============================================= ============================================================================================================================================================================================================================
Case                                          Outcome
============================================= ============================================================================================================================================================================================================================
Write and read of one buffer in one cycle     The write takes the cycle and the read waits. The macro is single port, so a write and a read of one address in one cycle cannot occur.
Two ready group symbols of one buffer         One is started. A buffer is read by one lane at a time.
Several ready group symbols and free lanes    Granted in round-robin order over the 21 beam and group pairs, in the order beam 0 group 0, beam 0 group 1, and so on to beam 6 group 2, starting after the last pair granted. Which lane serves which group symbol is free.
Context write to a set that is still bound    Applied in stream order, as section 3.4 states
Slot start and symbol start in one beat       The sets swap first, then the symbol start is recorded on the new active set with a distance of 0
A fifth live symbol start of one beam         The symbol start is dropped and makes no group symbol. Its samples are written as usual.
Configuration and a context read in one cycle The configuration write takes the macro first, and the read waits a cycle
Sync pulse during a restart                   Ignored, section 7
============================================= ============================================================================================================================================================================================================================

A symbol start is live from its beat until each group enabled in its set
at that beat has been granted a lane, or, if a later write disabled it, has
had its window completed after the group symbols of earlier starts of that
beam and group were granted. The specification shows that a stream within
the specification's timing never has more than three live starts of one
beam.

6.2 Overrun
-----------

A sample that a live symbol start or a running group symbol still needs is
never overwritten. The write of sample index W of a beam is held once W
minus the oldest such sample index reaches 2,044, and also once W minus the
sample index of the second-oldest live symbol start of the beam reaches
2,044, since the window of a later start can begin before that of an
earlier one. The guard's pipeline can let two more samples through, so a
write goes at most 2,046 samples past the oldest needed one, short of the
2,048 that would overwrite it. The beam's write queue then fills and
s_axis_tready falls until the write can go on. No input
sample is lost, and the sample stream of other beams waits too, because the
input is one stream.

7 Clocks, sync and resets
=========================

7.1 Divided clocks and sync
---------------------------

The dividers run on clk_core and are cleared by no reset. Let edge E0 be the
rising clk_core edge at which sync_in is sampled at 1. clk_d2 and clk_d4
both rise on edge E4, and then on every second and fourth edge after it. A
restart that finds the dividers already in that phase changes nothing. A
restart that does not only lengthens low phases of the divided clocks
between E0 and E4, so no high phase, low phase or period is ever
shortened, and the dividers are in the stated phase from edge E4 on,
whatever their state before, unknown included. A sync pulse sampled at E1,
E2 or E3 of a restart is ignored. sync_in may be pulsed while any reset is
asserted, and acts the same. A sync pulse may also come while traffic
flows. No beat is lost or repeated, since the neighbours restart with the
same pulse.

The top must give one sync pulse before it sends traffic. Before the first
pulse the phase of the divided clocks is undefined.

7.2 Resets
----------

The three reset inputs are asserted asynchronously and released
synchronously inside the block, each in its own clock domain. The stream
engine (input port, write queues, buffers' sample counters, context enables,
scheduler, lanes and output ports) leaves reset only when all three resets
are released, and any one of them resets all of it. The pass-through bus
has no reset: it passes pt_in to pt_out whatever the resets. From power-up
until the resets have acted after the first sync pulse, the ports other
than pt_out and scan_out are undefined.

=============== ==================================================================
Reset           Effect
=============== ==================================================================
rst_core_n      Resets the stream engine. Group symbols in progress are cut off without their last beat. All context sets are disabled. Sample indices and slot references return to 0.
rst_d2_n        The same
rst_d4_n        The same
All three       The same
=============== ==================================================================

The reset inputs are asynchronous, so an input that changes close to a
clock edge may be taken at that edge or at the next one. The timing below is
therefore counted from the first edge that samples an input at its new
level. rst_core_n and rst_d4_n are sampled on every clk_core edge when they
fall, and rst_d2_n on clk_d2 edges. Edge R is the first edge at which any
reset input is sampled low. The ports then behave as given in the following
table.

============== ==================================================================
Port           Behaviour
============== ==================================================================
s_axis_tready  0 from the second clk_d2 edge after edge R until the release. Up to that edge it follows the usual flow control.
mN_axis_tvalid 0 from the second clk_d4 edge after edge R until a new group symbol starts after reset. Up to that edge the output runs as usual, and a beat that waits stays valid and unchanged.
pt_out         Unaffected
scan_out       0 while scan_mode is 0
============== ==================================================================

s_axis_tready is thus 0 three or four clk_core cycles after edge R, and
mN_axis_tvalid five to eight cycles after it. A beat accepted on or before
the second clk_d2 edge after edge R may be lost by the reset. No beat is
accepted after that edge while the stream engine is in reset. Each reset
input must be held low for at least 32 clk_core cycles while the dividers
run.

After the resets are released, s_axis_tready rises on a clk_d2 edge that
each input fixes as given in the following table, counted from the first
edge of the named clock at which that input is sampled high. When more than
one input was low, the latest of their edges applies.

========== ================================= ============================ ===============
Input      Counted from                      s_axis_tready rises on       clk_core cycles
========== ================================= ============================ ===============
rst_core_n First clk_d2 edge with it at 1    17th clk_d2 edge after it    34
rst_d2_n   First clk_d2 edge with it at 1    18th clk_d2 edge after it    36
rst_d4_n   First clk_d4 edge with it at 1    19th clk_d2 edge after it    38
========== ================================= ============================ ===============

When all three inputs rise together, rst_d4_n gives the latest edge, 38 to
41 clk_core cycles after the first clk_core edge at which they are high.
The stream engine then starts from its reset state: the first beat
accepted is taken as the first of its beam, with sample index 0.

These figures hold while the dividers run in the phase of section 7.1, with
no restart that changes the phase between the reset edge and the port edge.
The start-up sequence of the hunan_pce integration notes (section 3.2) gives
the sync pulse before the resets are released, so the figures also hold at
start-up. Resets released before the first sync pulse end at an edge that
depends on the state of the dividers at power-up.
