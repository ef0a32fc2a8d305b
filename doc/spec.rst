.. ==========================================================================
.. spec.rst    Specification of the post-compensation engine
.. ==========================================================================

============================
hunan_pce specification
============================

1 Design
========

hunan_pce is the uplink timing and Doppler post-compensation engine of a
Ka-band non-terrestrial gNB baseband SoC. It serves eight receive beams of
100 MHz NR at 120 kHz subcarrier spacing (122.88 Msps, 1,024-point
symbols). Software sorts the users of each beam into up to three timing
groups. For every symbol of every beam the engine cuts one 1,024-sample
window per group out of a sample buffer, at the group's offset past the
cyclic prefix, removes the group's Doppler with an NCO and a complex
multiplier, and streams the window to the shared FFT. The chip has four
engines.

The block is one flat level, ``hunan_pce``, in ASAP7 at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C), with hold also timed at the fast corner. What
is visible at the ports is stated in the hunan_pce interface document. This
document states how the engine is built, and derives its sizes, margins and
budgets.

1.1 Parameters
--------------

The sizes are fixed in the package ``pce_pkg`` and are given in the
following table.

=============== ======= ==========================================
Name            Value   Meaning
=============== ======= ==========================================
NUM_BEAMS       8       Beams, write queues and buffer macros
NUM_GROUPS      3       Timing groups per beam
NUM_LANES       4       Lanes and FFT outputs
NUM_RECORDS     4       Symbol-start records per beam
INDEX_W         16      Sample index width
GUARD_LIMIT     2,040   Largest distance of a write past the oldest needed sample
OQ_DEPTH        4       Beats in each lane's output queue
=============== ======= ==========================================

2 Units and data flow
=====================

Samples enter at the west edge through the input port, pass through one
write queue and buffer macro per beam, and leave from the buffers through
four lanes and output ports at the east edge. The units are listed in the
following table.

================= ========== ============= =========================================================
Unit              Module     Clock         Function
================= ========== ============= =========================================================
Clocks            pce_clocks all           Scan clock muxes, dividers with sync restart, phase register
Resets            pce_resets all           Reset synchronizers and sequencing, port enables
Input port        pce_input_port clk_d2    Unpacks beats, decodes commands, keeps set pointers, applies backpressure
Write queue       pce_write_queue clk_d2, clk_core Four beats, SEC-DED encoding, sample index, symbol-start records
Buffer port       pce_buffer_port --       Selects the writer or the reading lane for one buffer
Buffer            pce_buffer_ram clk_core  Wrapper of one fakeram7_2048x39
Context           pce_context clk_core     Wrapper of fakeram7_128x64, enables and offsets in flops, arbitration
Scheduler         pce_scheduler clk_core   Records, group pointers, window trackers, overwrite guard, lane grants
Lane              pce_lane   clk_core      Beam select, ECC check, start phase, NCO, complex multiply, packing, output queue
Output port       pce_output_port clk_d4   AXI4-Stream master of one FFT input
Pass-through      pce_passthrough clk_d2   Two register stages of the 512-bit downlink bus
================= ========== ============= =========================================================

Kit cells appear only in wrappers: ``pce_clock_gate``, ``pce_clock_mux``,
``pce_clock_buf``, ``pce_reset_sync``, ``pce_buffer_ram`` and
``pce_context_ram``. The lane contains the submodules ``pce_ecc_decode``,
``pce_nco``, ``pce_sincos`` and ``pce_cmul``, and the write queue
``pce_ecc_encode``.

3 Memories
==========

Each buffer macro holds the last 2,048 samples of one beam as 39-bit code
words (interface, section 4.3). Sample index i of a beam is stored at
address i mod 2,048. The context macro holds one 64-bit word per set, beam
and group at address {0, set, beam, group}, with the offset in bits 9 to 0,
the frequency word in bits 33 to 10 and the phase in bits 57 to 34. Both
macros are single port with a one-cycle read, and a read during a write
returns the old word. The kit gives no model of fakeram7_128x64 and a model
of fakeram7_2048x39 that ORs write data into the old word, so the project
has its own models of both with the kit's pins.

4 Clocks and phase
==================

4.1 Clock structure
-------------------

``clk_core`` and ``scan_clk`` each enter a clock mux that selects
``scan_clk`` when ``scan_mode`` is 1. The divider flops run on the muxed
core clock. Each divided clock leaves its divider flop through a clock
buffer, on which the generated clock is defined, and a clock mux that again
selects ``scan_clk`` in scan mode. The muxed clocks are the roots of the
trees named core_clk, d2_clk and d4_clk in the RTL.

The divider counter p (two bits) steps by one on every core edge. After an
edge at which p becomes 0 both divided clocks are high; clk_d2 is high while
p is 0 or 2 and clk_d4 while p is 0 or 1. The divided clock flops are loaded
from the next value of p, so they change on the same edge as p.

4.2 Restart
-----------

``sync_in`` is captured by one flop, placed at the west edge. Let E0 be the
edge that captures it at 1. At E1 the restart logic checks whether p, as
left by E0, is 1. If it is, the dividers are in phase and step normally. If
not, p and both divided clock flops hold their values at E1 and E2. At E3 p
becomes 0 and both divided clocks rise, in either case. A sync pulse
captured at E1 or E2 is ignored. Because a held level lasts at least from
E0 to E3, no high or low phase is shortened. Because E3 loads a constant,
the dividers reach the stated phase from any state.

4.3 Phase register and crossing enables
---------------------------------------

``core_phase`` is a two-bit register on the core clock, placed among the
leaf registers, that equals the phase c of the current core cycle: c is 0 in
the cycle that starts with a rising edge of both divided clocks, and counts
to 3. clk_d2 rises at the start of cycles 0 and 2, clk_d4 at the start of
cycle 0. It is updated from the divider's next state, so it follows a
restart.

Every path between clk_core and a divided clock is one of the following
kinds, which the constraints time as stated.

=================== ============================================================== =================
Direction           Rule                                                           Timing
=================== ============================================================== =================
clk_d2 to clk_core  The core register is loaded only in cycles with c odd, the last core cycle of a clk_d2 cycle  Multicycle, 2 core cycles
clk_core to clk_d2  The source register changes on any edge                       Single cycle, 1 ns
clk_core to clk_d4  The source register is loaded only at the end of cycles with c = 0, or holds a queue entry that is published that way  Multicycle, 3 core cycles
clk_d4 to clk_core  The source register changes on any d4 edge                    Single cycle, 1 ns
=================== ============================================================== =================

Each multicycle source has an assertion in the RTL that it is stable in
every cycle in which it may be captured.

The clk_d2 to clk_core rule covers the write queues' entries and write
pointer, the configuration command to the context and the reset state of
the clk_d2 domain. A core register that reads any of these loads only when
c is odd. The clk_core to clk_d4 rule covers the lanes' output queue
entries and published write pointers, and the reset state of the clk_core
domain seen from clk_d4. An output queue entry is written at any edge but
is published, by loading the published write pointer at the end of a cycle
with c = 0, before the output port may read it, so it is stable for at least
three core cycles before the clk_d4 edge that reads it.

5 Resets
========

Each reset input has a synchronizer of two DFFASRHQNx1 stages in its own
domain, which asserts asynchronously and releases on the domain's clock.
These stages are not scanned. Their outputs are then registered again, so
that every later reset signal is asserted and released synchronously. The
stream engine leaves reset only when all three resets are released, and any
reset puts all of it in reset. The reset states of the three domains are
exchanged over the crossing rules of section 4.3.

The sequence after any reset input falls is:

1. ``d2_port_en`` falls (s_axis_tready is 0 from the next clk_d2 edge) and
   ``d4_port_en`` falls (mN_axis_tvalid is 0 from the next clk_d4 edge).
2. At least one cycle of the port's clock later, ``core_rst``, ``d2_rst`` and
   ``d4_rst`` are asserted.

The sequence after the last reset input rises is:

1. ``core_rst``, ``d2_rst`` and ``d4_rst`` are released.
2. At least one cycle of the port's clock later, ``d2_port_en`` and
   ``d4_port_en`` rise.

The engine's registers have synchronous resets, because no ASAP7 scan flop
has an asynchronous one. Only the synchronizer stages use the asynchronous
clear. The minimum reset length of 32 core cycles covers two edges of each
synchronizer, the exchange between domains and eight clk_d4 edges of
``d4_rst``. The pass-through bus and the dividers have no reset.

6 Unit interfaces
=================

The RTL top level fixes the signals between the units. Their meaning and
timing are stated here. All of them are registered at their source unless
the table says otherwise.

6.1 Input port to write queues and context (clk_d2)
---------------------------------------------------

The input port registers each accepted beat. For a sample beat it raises
``wq_push`` for the beat's beam for one clk_d2 cycle, with the 128-bit data,
``wq_sym_start``, ``wq_slot_start``, ``wq_set`` (the set that is active
after any swap at this beat) and ``wq_mask`` (the pending error mask of the
beam, else 0). ``wq_space[b]`` is a clk_d2 register of write queue b that is
1 when the queue can take a push at the next edge, counting a push in
flight. The input port keeps one set pointer per beam, flipped at each
slot-start beat.

For a context write the input port raises ``cfg_valid`` for exactly one
clk_d2 cycle with ``cfg_set`` (the shadow set, the complement of the beam's
pointer), ``cfg_beam``, ``cfg_group``, ``cfg_enable`` and ``cfg_word`` (bits
57 to 0 of the context word). The context captures it once, in the cycle
with c odd, and takes the macro with priority, so it needs no handshake.

The input port has a two-entry skid buffer behind s_axis_tready, which is a
register, so no combinational path runs from an input port to
s_axis_tready.

6.2 Write queue to buffer and scheduler (clk_core)
--------------------------------------------------

The write queue holds four beats, written on clk_d2 and read on the core
clock. It writes one sample per core cycle into its buffer. ``buf_we``,
``buf_waddr`` and ``buf_wdata`` are registers that drive the macro through
the buffer port in the cycle in which they are 1. ``write_index`` is the
beam's sample index of the next sample to be written, 16 bits wrapping.
The queue does not start the write of index W while ``hold`` is 1, where
hold was computed by the scheduler from the current write_index.

When the queue writes sample 0 of a symbol-start beat it raises
``rec_valid`` for one cycle with ``rec_start`` (that sample's index),
``rec_dist`` (rec_start minus the slot reference, after the slot reference
is updated at a slot-start beat) and ``rec_set``.

6.3 Buffer port (combinational)
-------------------------------

A buffer is written when ``buf_we`` of its queue is 1. Otherwise it is read
at ``rd_addr`` of the lane whose ``rd_en`` is 1 and whose ``rd_beam`` names
it. The scheduler never lets two lanes hold one beam.

6.4 Lane reads
--------------

A lane holds ``rd_en``, ``rd_beam`` and ``rd_addr`` in registers. A read is
taken in a cycle when ``rd_en`` is 1 and ``buf_we`` of that beam is 0; the
lane then steps its address at the end of that cycle. The read data of the
beam appears after that edge on ``buf_rdata`` and is registered by the lane
through an eight-to-one select at the next edge. That select is the
one-cycle buffer read path.

6.5 Context reads
-----------------

A lane raises ``ctx_req`` with ``ctx_addr`` = {set, beam, group} and holds
it until ``ctx_valid`` of that lane is 1, in the cycle in which ``ctx_data``
holds the word. The context serves a pending configuration write first and
the lanes in round-robin order. ``group_enable`` and ``group_offset`` are
registers indexed by (set x NUM_BEAMS + beam) x NUM_GROUPS + group.

6.6 Scheduler and lanes
-----------------------

The scheduler keeps NUM_RECORDS records per beam (start index, distance,
set) and, per beam and group, a pointer to the oldest record that the group
has not started. A group is pending on its record when it is enabled in the
record's set. A record is freed once no group is pending on it. A record
event that finds all records of its beam in use is dropped.

A pending group is ready once write_index minus (start + offset) is 1,024
or more. The scheduler grants one ready group per cycle to a lane whose
``free`` is 1, in round-robin order over beam and group, skipping beams that
are busy. A beam is busy while a lane reads it or holds a grant for it.
``grant_valid`` is one-hot for one cycle, with ``grant_beam``,
``grant_group``, ``grant_set``, ``grant_start`` (start plus offset) and
``grant_dist`` (distance plus offset). The group's pointer then moves to the
next record.

A lane has a current and a next group symbol. ``free`` is 1 while its next
slot is empty. On a grant it fills the next slot, reads the context and
computes the start phase. It starts the next group symbol when the current
one has issued its last read, within 10 cycles of that read. ``cur_index``
is the sample index of the current group symbol's next read, and
``next_index`` the start index of the next one.

The overwrite guard of beam b takes the oldest of the start plus offset of
every pending group's record and the cur_index and next_index of every
lane that holds beam b, and raises ``hold`` while write_index minus that
index is GUARD_LIMIT or more. The eight samples between GUARD_LIMIT and
2,048 cover the pipeline between the guard and the write.

6.7 Lane output queue and output port
-------------------------------------

Each beat is written into one of OQ_DEPTH entries ``oq_entry`` (bit 136 is
tlast, bits 135 to 128 the tag, bits 127 to 0 the data). ``oq_wptr`` is
loaded only at the end of a cycle with c = 0 and counts written entries,
with one wrap bit. ``oq_rptr`` is a clk_d4 register of the output port that
counts taken entries. The lane issues a read only while the beats in its
pipeline and queue leave room for it.

7 Datapath formats
==================

The formats of the derotation and the error correction are stated in the
interface document, section 4. The start phase of a group symbol is
phase + freq x grant_dist modulo 2^24, computed in a pipelined multiply of
the 24-bit frequency word by the 16-bit distance. The NCO adds freq to the
phase once for every sample that the lane takes from the buffer, so the
phase follows the sample index through write-priority and FFT stalls.
