.. ==========================================================================
.. spec.rst    Specification of the post-compensation engine
.. ==========================================================================

============================
hunan_pce specification
============================

1 Design
========

hunan_pce is the uplink timing and Doppler post-compensation engine of a
Ka-band non-terrestrial gNB baseband SoC. It serves seven receive beams of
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
following table. NUM_BEAMS was settled at the first synthesis at full size
(section 10.1).

=============== ======= ==========================================
Name            Value   Meaning
=============== ======= ==========================================
NUM_BEAMS       7       Beams, write queues and buffer macros
NUM_GROUPS      3       Timing groups per beam
NUM_LANES       4       Lanes and FFT outputs
NUM_RECORDS     4       Symbol-start records per beam
INDEX_W         16      Sample index width
GUARD_LIMIT     2,044   Distance past the oldest needed sample at which a write is held
OQ_DEPTH        4       Beats in each lane's output queue
=============== ======= ==========================================

2 Units and data flow
=====================

Samples enter at the west edge through the input port, pass through one
write queue and buffer macro per beam, and leave from the buffers through
four lanes and output ports at the east edge. The units are listed in the
following table.

============ =============== ================ =================================================================================
Unit         Module          Clock            Function
============ =============== ================ =================================================================================
Clocks       pce_clocks      all              Scan clock muxes, dividers with sync restart, phase register
Resets       pce_resets      all              Reset synchronizers and sequencing, port enables
Input port   pce_input_port  clk_d2           Unpacks beats, decodes commands, keeps set pointers, applies backpressure
Write queue  pce_write_queue clk_d2, clk_core Four beats, SEC-DED encoding, sample index, symbol-start records
Buffer port  pce_buffer_port none             Selects the writer or the reading lane for one buffer
Buffer       pce_buffer_ram  clk_core         Wrapper of one fakeram7_2048x39
Context      pce_context     clk_core         Wrapper of fakeram7_128x64, enables and offsets in flops, arbitration
Scheduler    pce_scheduler   clk_core         Records, group pointers, window trackers, overwrite guard, lane grants
Lane         pce_lane        clk_core         Beam select, ECC check, start phase, NCO, complex multiply, packing, output queue
Output port  pce_output_port clk_d4           AXI4-Stream master of one FFT input
Pass-through pce_passthrough clk_d2           Two register stages of the 512-bit downlink bus
============ =============== ================ =================================================================================

Kit cells appear only in wrappers: ``pce_clock_gate``, ``pce_clock_mux``,
``pce_clock_buf``, ``pce_reset_sync``, ``pce_buffer_ram`` and
``pce_context_ram``. The lane contains the submodules ``pce_ecc_decode``,
``pce_nco``, ``pce_sincos`` and ``pce_cmul``, and the write queue
``pce_ecc_encode``.

3 Memories
==========

Each buffer macro holds the last 2,048 samples of one beam as 39-bit code
words (interface, section 4.3). Sample index i of a beam is stored at
address i mod 2,048. The context macro holds two copies of one 64-bit
word per set, beam and group, at addresses {copy, set, beam, group}
(section 6.5), with the offset in bits 9 to 0,
the frequency word in bits 33 to 10 and the phase in bits 57 to 34. Both
macros are single port with a one-cycle read, and a read during a write
returns the old word, and the output holds its word in a cycle without an access.
The kit's model of fakeram7_128x64 is an empty stub, and its model of
fakeram7_2048x39 ORs write data into the old word, so the project has its
own models of both with the kit's pins.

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
edge that captures it at 1. At each of the edges E1, E2 and E3, p steps by
one unless it is 3, in which case it holds. At E4 p becomes 0, so both
divided clocks rise at E4. A sync pulse captured at E1, E2 or E3 is
ignored.

If E0 leaves p at 0, the dividers are in phase: p then steps 1, 2, 3 and 0
as it would without the pulse, so nothing changes. From any other value p
reaches 3 and waits there, which only lengthens a low phase of both
divided clocks, so no high phase, low phase or period is shortened. E4
loads a constant, so the dividers reach the stated phase from any state,
unknown included.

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

================== ===================================================================================================================== =========================
Direction          Rule                                                                                                                  Timing
================== ===================================================================================================================== =========================
clk_d2 to clk_core The core register takes the source only in cycles with c odd, or reads a write queue entry that was published so       Multicycle, 2 core cycles
clk_core to clk_d2 The source register is loaded only in cycles with c even, so it never changes on a clk_d2 edge                        Single cycle, hold 1 later
clk_core to clk_d4 The source register is loaded only at the end of cycles with c = 0, or holds a queue entry that is published that way Multicycle, 3 core cycles
clk_d4 to clk_core The source register changes on any d4 edge                                                                            Single cycle, 1 ns
================== ===================================================================================================================== =========================

Each multicycle source has an assertion in the RTL that it is stable in
every cycle in which it may be captured. From clk_core to either divided
clock, hold is checked against the core edge one cycle after the capturing
edge, because no source that a divided clock edge takes changes at the core
edge that coincides with it. An output queue entry that is written at that
core edge is neither published nor selected by oq_rptr. Hold on these paths
therefore does not depend on how the trees line up.

The rules hold through reset. d2_rst, d2_port_en, d4_rst, d4_port_en,
the freed pointers, the context's write_busy and oq_wptr load only in
their phase, reset included, because a restart can hold c at 3 for up to
three cycles, and a reset request can then reach core_rst at the end of an
odd cycle. ``freed_pointer_even`` in pce_write_queue, ``write_busy_even``
in pce_context and ``wptr_phase`` in pce_lane are checked in reset too.

The clk_core to clk_d2 rule keeps
a core register from changing on the edge at which a clk_d2 register
samples it. The divided clocks leave their divider flops after the core
registers have switched, so without the rule a zero-delay simulation would
see the new value one clk_d2 cycle before the hardware does.

The clk_d2 to clk_core rule covers the write queues' entries and write
pointer, the configuration command to the context and the reset state of
the clk_d2 domain. A core register that reads the write pointer, the
command or the reset state loads only when c is odd. The registers that
read a write queue entry (buf_wdata, rec_set and rec_dist in every cycle,
rec_valid and slot_reference at a launch) use it only after the write
pointer has published it in a cycle with c odd, and the entry does not
change until it has been read, so every value that they pass on has been
stable for at least two core cycles. In other cycles they may take an
entry while it changes, and that value is never used, because buf_we and
rec_valid are 0 then. The clk_core to clk_d4 rule covers the lanes' output queue
entries and published write pointers, and the reset state of the clk_core
domain seen from clk_d4. An output queue entry is written at any edge but
is published, by loading the published write pointer at the end of a cycle
with c = 0, before the output port may read it, so it is stable for at least
three core cycles before the clk_d4 edge that reads it.

4.4 Clock gates
---------------

Register banks that the sustained workload loads in few cycles are clocked
through a clock gate (``pce_clock_gate``, the kit's integrated clock gate,
ICGx5 in the layout) whose enable is the bank's load condition and whose
test enable is ``scan_en``. The registers of a bank have no enable of their
own and load at every edge of the gated clock. Where a register of the bank
has a synchronous reset, the enable also holds the unit's reset, so every
reset edge reaches the bank. A register without a reset in such a bank
then loads during reset as well, and the table notes where. Each enable is
a function of registers and inputs of the bank's own clock, except that
the clk_d2 banks with a reset take d2_rst, and the beat register of the
input port takes write_busy, clk_core registers under the clk_core to
clk_d2 rule, and the output ports' data registers take oq_wptr under the
clk_core to clk_d4 rule. The banks are given in the following table, with
the share of cycles in which the enable is 1 in the sustained workload of
release 1.0.

=========== ============================================= ========================================= ===== ===== =====
Unit        Registers                                     Enable                                    Flops Gates Duty
=========== ============================================= ========================================= ===== ===== =====
Write queue data, mask, set, slot_start, sym_start of      push to the entry                         170   28    0.02
            entry i (clk_d2)
Write queue write_index (reset)                           rst or launch                             16    7
Write queue slot_reference (reset)                        rst or launch of a slot-start sample      16    7
Scheduler   record_start, record_reference, record_set    allocation of record r                    33    28    0.001
            of record r of a beam
Scheduler   tracker_set, tracker_record, tracker_first    tracker not ready, or its grant           19    21
            of a beam and group
Context     group_enable (reset), group_offset (loads in  rst, a macro write to the group, or the    11    42    0.000
            reset) of a set, beam and group               load at its release
Lane        entry_data of output queue slot s, word w     store with fill_slot = s, store_lane = w  32    64    0.045
Lane        next_beam, next_group, next_set, next_index   rst or grant_valid                        37    4     0.002
            (reset), next_dist (loads in reset)
Lane (NCO)  phase_next                                    prepare or sum_stage                      24    4     0.002
Lane (NCO)  freq_next                                     prepare                                   24    4
Lane (NCO)  freq                                          start                                     24    4
Lane (NCO)  phase                                         start or step                             24    4
Input port  skid_data, skid_last, skid_dest, skid_user    accept with skid_write_slot = s           135   2     0.28
            of skid slot s (clk_d2)
Input port  pending_mask of beam b (reset, clk_d2)        rst, or a sample pop or an inject command 39    7     0.08
                                                          of beam b
Input port  beat_data, beat_beam, beat_set,               no command held                           173   1
            wq_sym_start, wq_slot_start, wq_mask (clk_d2)
Output port tdata_n (clk_d4)                              load                                      128   4
=========== ============================================= ========================================= ===== ===== =====

Every gated register loads under the same condition as before it had a
gate, except that a tracker's window registers also load at a freeze, with
the values that they already hold, since no register that they come from
changes at that edge. So the crossing rules of section 4.3 hold for the gated sources, the
lane output queue entries among them. Assertions stay on the ungated clock
of their unit. A register without a reset that loads during reset
(group_offset, next_dist) is not used before the load that follows the
reset, because group_enable and next_valid are reset.

The beat register of the input port is gated to hold a command that
waits for the context (section 6.1), not for power, and its enable is 1
in almost every cycle. The output ports' data registers are gated so that
they need no hold mux, and store the beat inverted, so that the kit's
inverting flop outputs drive tdata without an inverter. The trackers'
window registers, the NCO words and the write queues' write_index and
slot_reference are gated for the same reason, to save the hold mux of each
bit, and the enables of write_index and of the trackers are 1 in most
cycles. The duty of the banks without a figure was not measured. The rest
of the output ports is not gated. The gates' latches are transparent while their clock
is low, so a restart, which only lengthens low phases of the divided
clocks, keeps them open longer and passes no extra edge. In shift every
gate is open. In capture (scan_mode 1, scan_en 0) the gates follow their
enables, and capture is not timed (section 11). scan_en reaches the test
enables untimed in both timed modes, as it reaches the scan flops.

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

s_axis_tdest has three bits, so it can name beam 7, which this build does
not have. A packet for beam 7 is accepted, without waiting for a write
queue, and dropped. Its sample beats raise no ``wq_push``, and its
configuration commands neither raise ``cfg_valid`` nor set an error mask.

For a context write the input port raises ``cfg_valid`` for one clk_d2
cycle with ``cfg_set`` (the shadow set, the complement of the beam's
pointer), ``cfg_beam``, ``cfg_group``, ``cfg_enable`` and ``cfg_word`` (bits
57 to 0 of the context word). The context captures it in the cycle with
c odd, unless ``write_busy`` is 1. write_busy is a clk_core register of the
context, loaded only at the end of cycles with c even, that is 1 while an
earlier write still waits (section 6.5). The input port then keeps
cfg_valid and its beat register for another clk_d2 cycle and takes no
beat, and the context captures the command once write_busy is 0. During a
restart c = 3 can repeat, and the context then captures the same command
in up to four consecutive cycles. Each write counts the one before it to
the same word as done (section 6.5), so the last one leaves the word in
the current copy, and a held copy is not written.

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
hold is the scheduler's guard, computed from the current write_index, or
the context's ``write_hold`` for the beam, which is 1 while a context
write of the beam waits (section 6.5).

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
through a seven-to-one select at the next edge. That select is the
one-cycle buffer read path.

6.5 Context reads
-----------------

A lane raises ``ctx_req`` with ``ctx_addr`` = {set, beam, group} and holds
it until ``ctx_valid`` of that lane is 1, in the cycle in which ``ctx_data``
holds the word. The context serves a configuration write first, then the
load of a released word (below), and the lanes in round-robin order. ``group_enable`` and ``group_offset`` are
registers indexed by (set x NUM_BEAMS + beam) x NUM_GROUPS + group.

Each context word has two copies in the macro, at addresses {copy, set,
beam, group}, and a current-copy bit. When a tracker of the scheduler
freezes a group symbol (``freeze``), the copy that was current in the cycle
whose enable and offset the tracker froze is held for that group symbol
until its lane reads it. A configuration write goes to the other copy and
makes it current, unless the other copy is held, and then it goes to the
current copy in place. The copy is chosen when the write goes, and a write
still in flight to the same word counts as done. The macro write, the
current-copy bit and the enable and offset registers all change at the
same edge, one cycle after the write goes. A tracker does not freeze
while the last group symbol of its beam and group still holds a copy, nor
in the cycle after a write to its word, when its enable and offset would
predate a write in place (``freeze_hold``). So at most one copy of a word
is held, and a write never changes a held copy. The lane reads the held
copy.

A captured write goes in the next cycle, unless ``write_wait`` of the
scheduler is set for its beam and group (section 6.6). It then waits
(``pending``, ``waiting``), gives way to lane reads, and goes in the first
cycle in which write_wait is 0 and no lane read is granted. While it
waits, ``write_hold`` holds the beam's write queue, up to and including
the cycle in which the write goes, and ``write_busy`` keeps the next
command in the input port. A window whose last sample was written before
the write goes is found complete by the cycle in which the write reaches
the macro, and freezes on the copy, enable and offset from before it. A
sample that the queue starts after the write goes is seen to complete a
window no earlier than the cycle after the macro write, in which
freeze_hold holds back both the freeze and the skip of that window's
tracker, so that window takes the write whole.

A word whose early windows the scheduler keeps (section 6.6) is held
whole. Its current copy stays current for them, a write to it goes to the
other copy without a flip, and its macro write does not load group_enable
and group_offset (``ram_held``). A register per beam keeps the enable of
the last such write (``early_enable``), and a record allocated on that set
takes it. When the beam releases the word (``early_release``), the context
reads the other copy (``apply_read``) in a cycle without a landing write,
and takes neither a lane read nor a write in the cycle after, so that
ram_addr still names the word when its data comes. In that cycle
(``apply_landed``) group_offset loads from the read data and group_enable
from early_enable, and the current copy flips, at the edge and for the
word at which a write would load them. Freezes, skips and writes of that
beam and group wait from the release to the load, and freeze_hold covers
the cycle after the load as after a write.

6.6 Scheduler and lanes
-----------------------

The scheduler keeps NUM_RECORDS records per beam (start index, distance,
set), each with an open bit per group and its age against the other
records of the beam. A record event takes the lowest free record, opens it
for each group enabled in its set at that moment (for a held word, with
the enable of its last write, section 6.5), and makes it the youngest. A group is pending on a record while its bit is open, and the
bit closes when the group's symbol is granted, or when its window is
complete with the group disabled. A record is free once no bit is open, in
any order. A record event that finds all records of its beam in use is
dropped.

A tracker per beam and group follows the oldest record open for the group,
one cycle behind, so the group symbols of one beam and group start in the
order of their symbol starts. The window is complete once write_index minus
(start + offset) is 1,024 or more. Once freeze_hold is 0, the tracker
then decides with the enable and offset that it read in the cycle before:
a disabled group closes the record, and an enabled group becomes ready and
is frozen until it is granted. Index differences here and in the guard are taken modulo 2^16 and
read as signed, so a window that starts ahead of write_index is not
complete. The scheduler grants one ready group per cycle to a lane whose
``free`` is 1, in round-robin order over the 21 beam and group pairs,
skipping beams that are busy. A beam is busy while a lane reads it or holds a grant for
it. ``grant_valid`` is one-hot for one cycle, with ``grant_beam``,
``grant_group``, ``grant_set``, ``grant_start`` (start plus offset) and
``grant_dist`` (distance plus offset). The group's bit of the record then
closes.

A lane has a current and a next group symbol. ``free`` is 1 while its next
slot is empty. On a grant it fills the next slot, reads the context and
computes the start phase. It starts the next group symbol when the current
one has issued its last read, within 10 cycles of that read. ``cur_index``
is the sample index of the current group symbol's next read, and
``next_index`` the start index of the next one.

Only the oldest record open for a group is tracked, so a newer window is
decided only after the older group symbol has been granted. A context
write must therefore not pass a newer window of its set that may already
be complete. ``write_wait`` is set for a beam and group, for the set of
the waiting write (``write_set``), while another record of the group than
the one that its tracker has frozen is open and bound to that set, unless
the tracker was on an incomplete window with freeze_hold at 0 in the
cycle before (registered as ``tracker_idle``) and freeze_hold is 0 in
this one. A newer window of the same set starts at least a beat after
the tracked one, so it is not complete then, and the tracked window, if
it is complete now, freezes before the write reaches the macro. A write
that moves the offset reaches the tracker two cycles after it lands,
and freeze_hold covers the first of them, so a second write right behind
it waits until the tracker has seen the new offset. A write that waits is released by grants and lane
reads alone, which need no input, so it cannot wait for ever.

A newer window of the other set can be complete while the tracked window
is not, since the two sets take different offsets, and a write to its set
cannot wait for the tracked window, whose samples come after the write.
When a write is pending for a beam and group whose tracker was idle on an
incomplete window of the other set, with a record of the write's set open
for the group, the write waits (``probe_wait``) while the tracker probes
that set. The tracker loads the oldest record of the write's set that is
not yet kept, with that set's enable and offset, and shows in the next
cycle whether its window is complete. write_index is steady then, because
write_hold holds the beam from the cycle after the write first waited. A
complete record is kept in the beam's early mask (``early_mask``, with the
word in ``early_set`` and ``early_group``), and the probe goes on with the
next record until one is incomplete or none is left. The tracker neither
freezes nor skips during the probe, and returns to its oldest record after
it. A sample that the queue started before the write's hold can still
complete the tracked window, in the write's first cycle or the probe's.
If the tracker is complete or has moved on in the probe's first cycle,
the probe keeps nothing and may run again later, and the write waits as
for any window of its set behind a complete one (``probe_stale``). It later decides each kept record in turn, with the enable and offset
that the held word keeps (section 6.5), and the record leaves the mask
when it is skipped or granted. An empty mask releases the word. A beam
keeps one word at a time, and a write to a beam that keeps one goes
without a probe (interface document, section 3.4). Probes and releases
take a few cycles and need no input, so no write waits for ever.

The overwrite guard of beam b takes the oldest of the start plus offset of
the record that each enabled group's tracker holds, with the enable and
offset that a frozen tracker keeps until its grant, the start of the
second-oldest open record of the beam, and the cur_index and next_index of
every lane that holds beam b, and raises ``hold`` while write_index minus
that index is GUARD_LIMIT or more. The second-oldest record stands for
every record that a group has open but does not track yet, whose window
can start before that of an older record of the same group. It never holds
the oldest record's windows back, which end at most 2,046 samples past its
start, because the second start lies at least one beat later. The four
samples between GUARD_LIMIT and 2,048 cover the pipeline between the guard
and the write, which lets two more samples through. When a grant closes
the oldest record, the tracker keeps its old start plus offset for the
cycle in which it loads the next record, and the grant in flight and then
the lane's next_index hold the granted window.

6.7 Lane output queue and output port
-------------------------------------

Each beat is written into one of OQ_DEPTH entries ``oq_entry`` (bit 136 is
tlast, bits 135 to 128 the tag, bits 127 to 0 the data). ``oq_wptr`` is
loaded only at the end of a cycle with c = 0 and counts written entries,
with one wrap bit. ``oq_rptr`` is a clk_d4 register of the output port that
counts taken entries. The lane issues a read only while the beats in its
pipeline and queue leave room for it.

The output port's data register ``tdata_n`` loads through a clock gate
whose enable is ``load``, and holds the beat inverted, so tdata is the
inverse of tdata_n, taken from the flops' inverting outputs. The tag,
last and valid registers keep their hold muxes and resets.

While no buffer macro is being written and mN_axis_tready is held at 1, an
output delivers the 256 beats of a group symbol on consecutive clk_d4
edges, with no idle edge between them. Between group symbols idle edges
can appear, because with seven beams a lane can wait for a free buffer.

7 Datapath formats
==================

The formats of the derotation and the error correction are stated in the
interface document, section 4. The start phase of a group symbol is
phase + freq x grant_dist modulo 2^24, computed in a pipelined multiply of
the 24-bit frequency word by the 16-bit distance. The NCO adds freq to the
phase once for every sample that the lane takes from the buffer, so the
phase follows the sample index through write-priority and FFT stalls.

8 Pipeline and timing budgets
=============================

8.1 Clock targets
-----------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation on cells and nets, early and late. The macros have only a typical
view (0.7 V, 25 C), so their arcs carry a derate of 10%, and every figure
below that depends on them is an estimate. The clock targets are given in
the following table, in ps.

========== ======= ================= ================ ========= =====
Clock      Period  Setup uncertainty Hold uncertainty Insertion Skew
========== ======= ================= ================ ========= =====
clk_core   1,000   30                10               350       80
clk_d2     2,000   60                10               420       80
clk_d4     4,000   120               10               420       80
scan_clk   10,000  300               10               none      none
========== ======= ================= ================ ========= =====

Setup uncertainty is 3% of the capturing period. The insertion limit of
the divided clocks is 70 ps above that of clk_core because they also pass
the divider flop, a clock buffer and a second clock mux. The skew limit of
80 ps also applies between clocks at crossing registers (section 12).

8.2 One-cycle paths
-------------------

Three paths must close in one clk_core cycle because of what they do: the
buffer read, the lane grant and the NCO phase accumulator. The buffer write
is budgeted with them because it carries the hold padding of the macro
inputs. Every other path is pipelined to about 12 to 15 gate levels per
stage, until the placed slack at SS, with scan flops, clock gates, OCV and
uncertainty included, is within 5% of the period (50 ps on clk_core). The
budgets at SS are given in the following table.

================ ======= ========== ===========================================================
Path             Budget  Left of    Content
                 (ps)    1,000 ps
================ ======= ========== ===========================================================
Buffer read      470     530        Macro clock to output, route, seven-to-one select (8.3)
Lane grant       400     600        21 ready flags masked by busy beams and free lanes, round-robin one-hot select
NCO accumulator  250     750        24-bit add of the frequency word, select of the start phase
Buffer write     350     650        Queue register to macro pins with hold padding (8.4)
================ ======= ========== ===========================================================

The NCO cannot be pipelined, because each phase depends on the one before.
The grant stays in one cycle because each grant marks its beam busy, and
the grant of the next cycle must see that flag.

8.3 Buffer read
---------------

The read runs from the macro clock through about 110 um of route and the
seven-to-one beam select to the lane register. Its terms are given in the
following table.

========================================= =====
Term                                      ps
========================================= =====
Macro clock to output (218, derated 10%)  240
Route, 110 um                             70
Seven-to-one select                       60
Lane register setup                       25
Skew                                      40
Setup uncertainty                         30
Sum                                       465
========================================= =====

The sum of 465 ps is held as a budget of 470 ps. The buffer macros are
clocked about 50 ps ahead of the registers around them, which adds 50 ps to
this margin. A macro view 1.4 times slower than the kit's would give a clock
to output of 305 ps, or 336 ps derated, and a read of 561 ps, which still
closes.

The route of 110 um is half the span of the read pins, and holds only for
a lane midway between the banks. A lane register lies in the south strip,
below the read-data pins, and the four lanes spread over the strip, so
the Manhattan length from the farthest read pin to the farthest lane
register is about twice that. On the layout of release 1.1 the worst read
path runs 199 um from the read pin of beam 0 to a lane register and leaves
522 ps of setup slack at SS (``scripts/read_path.tcl``, run r18). At the
route's 0.64 ps/um the terms above then add up to about 530 ps, which
exceeds the budget but still closes in the cycle.

8.4 Buffer write
----------------

The write runs from a write queue register through hold padding to the
macro pins. The macro's setup and hold times are both 50 ps in its typical
view, 55 ps derated. At SS the 350 ps budget holds the macro setup (55 ps),
the skew (40 ps), the setup uncertainty (30 ps) and the 50 ps by which the
macro clock leads. This leaves 175 ps for the register's clock to output,
the route from the channel and the padding.

At FF the data must not reach a macro pin before the macro hold (55 ps)
plus the hold uncertainty (10 ps) and the skew (40 ps), counted from the
macro clock. The macro clock leads by 50 ps, so every path from a queue
register to one of the 364 macro inputs (7 macros of 39 data, 11 address,
chip enable and write enable pins) needs at least 55 ps of delay. This
padding was estimated at about 1,400 instances. The routed netlist of run
r08 holds 6,884 hold buffers in all, for these paths and every other hold
repair (section 10.1).

8.5 Port budgets
----------------

The port delays are the specification's limits. They are counted from the
mean arrival of the clock at the block's registers, so the insertion delay
is not part of them. The block's share of each path is the period less the
external delay and the setup uncertainty, as given in the following table.

======================== ========= ========= ========= ==========================
Ports                    Clock     External  Block     Derivation
                                   (ps)      (ps)
======================== ========= ========= ========= ==========================
s_axis inputs            clk_d2    900       1,040     2,000 - 900 - 60
s_axis_tready            clk_d2    900       1,040     2,000 - 900 - 60
sync_in                  clk_core  900       70        1,000 - 900 - 30
mN_axis outputs          clk_d4    1,600     2,280     4,000 - 1,600 - 120
mN_axis_tready           clk_d4    2,000     1,880     4,000 - 2,000 - 120
pt_in                    clk_d2    1,100     840       2,000 - 1,100 - 60
pt_out                   clk_d2    1,100     840       2,000 - 1,100 - 60
Scan ports (shift)       scan_clk  4,500     5,200     10,000 - 4,500 - 300
======================== ========= ========= ========= ==========================

Every input has a minimum delay of 60 ps. After the 10 ps hold uncertainty
and a register clock up to 40 ps behind the mean, 10 ps and the route
remain for the register's hold time, so hold repair may pad an input whose
register lies close to its pin.

The 70 ps left to sync_in at a register clocked at the mean is too little
for a route and a setup time. It is captured by one flop next to its pin on
the west edge, whose clock arrives 0 to 40 ps after the clk_core mean,
which gives it 70 to 110 ps.

The input delays count from the clock of the register nearest the mean,
and the timer gives no credit for the part of the tree that this clock
shares with the capture flop's. The 5% on-chip variation on both clock
paths, each about 300 ps long at SS, therefore comes off the window, about
46 ps on each. The window at SS on the final layout is derived in the
following table from the sign-off timing reports of run r16, in ps. Its
setup and hold slacks are +1.3 and +3.2.

=============================================== ======= ==============================
Term                                            Window  Source
=============================================== ======= ==============================
clk_core period                                 1,000
Input delay, maximum less minimum               -840    900 - 60
Setup and hold uncertainty                      -40     30 + 10
Setup and hold time of the capture flop         -20.3   22.1 - 1.8, SLVT SDFHx4
Reference register clock, late less early       -46.0   307.2 - 261.2
Capture flop clock, late less early             -46.6   330.6 - 284.0
Port buffer and wire, late less early           -2.7    23.5 - 20.8
Setup and hold slack together                   4.4     +1.3 and +3.2
=============================================== ======= ==============================

The window was 8.0 ps in release 1.0 (run r08), where the two clock terms
were 89.1 ps. The clock gates of section 4.4 put the core tree's mean
15 to 20 ps later, which took 3.5 ps off it (section 10.6).

The two clock terms grow with the clk_core insertion delay, by about 0.1
ps for each ps of it. A faster core tree would widen the window, but it
would open the skew between clk_core and the divided clocks at the
crossing registers by as much (run r10). After
detailed routing, the port buffer on sync_in and the buffer on the capture
clock are set to the pair of threshold flavours that leaves the most slack
on the nearer side. Each corner and mode is timed for this in a session of its own,
because the register nearest the mean is picked at each corner alone, and
with all corners loaded a different register is picked and the slacks
move by a few ps. These sessions extract the routed DEF with OpenROAD's
extractor, as sign-off does, since the router's own extraction gives other
net capacitances and picks yet another register. The constraints pick
that register again after each change of flavours, because a change on the
capture clock moves the register arrivals and so the pick, and the window
counts the reference register's late less early clock, which differs from
one pick to another by a few ps (run r20).

The pass-through bus has exactly two clk_d2 stages, pin to pin. The first
stage lies in the south strip within 840 ps of pt_in, and the second in the
north strip within 840 ps of pt_out. The single long hop, across the 166.6
um of the macro band, lies between the two stages and has a whole clk_d2
cycle: 2,000 - 60 - 80 = 1,860 ps for clock to output, route and setup,
with the full skew limit allowed between the two strips.

9 Throughput
============

9.1 Symbol timing
-----------------

At 122.88 Msps one sample lasts 8.138 clk_core cycles. A symbol of 1,024
samples with the normal cyclic prefix of 72 samples is 1,096 samples, or
8,919 cycles. With the long prefix of 136 samples it is 1,160 samples, or
9,440 cycles. Both prefixes are multiples of four samples (18 and 34
beats), so the first sample of every symbol is sample 0 of a beat.

The throughput limit (bench_symbol_period_cycles) is 24 group symbols of
1,024 samples every 8,900 cycles, slightly faster than one symbol period of
8,919 cycles. Seven beams of three groups give a full load of 21 group
symbols per symbol period. The figure is still measured per 24 delivered
group symbols, so the limit asks for about 15% more than the real-time
load. It is the mean period of 24 group symbols over the steady part of the
sustained workload of section 9.2, not the longest span of 24, because the
buffers absorb short spans (sections 9.3 and 9.4).

9.2 Rates
---------

The rates are given in the following table, in samples per clk_core cycle.
The input is counted at the real-time rate of one symbol per 8,919 cycles.
The buffer ports are counted at one symbol per 8,900 cycles, which is
slightly faster and bounds the real-time rates.

=============================== ======= ======================================
Rate                            Value   Derivation
=============================== ======= ======================================
Input, needed                   0.860   7 x 1,096 / 8,919
Input port capacity             2.0     4 samples per clk_d2 cycle
Writes of one buffer            0.123   1,096 / 8,900
Reads of one buffer             0.345   3 x 1,024 / 8,900
Lane reads, worst case          0.877   1 - 0.123, because writes take the port first
FFT intake of one output        1.0     4 samples per clk_d4 cycle
=============================== ======= ======================================

A lane therefore needs at most 1,024 / 0.877 = 1,168 cycles per group
symbol, and 1,178 cycles with its restart gap of 10 cycles. The 24 group
symbols of the limit make six per lane, or 6 x 1,178 = 7,068 cycles, 79%
of 8,900. At the real-time rate no lane serves more than six of the 21
group symbols of a symbol period, so every lane is idle for at least
8,919 - 7,068 = 1,851 cycles of every symbol period. No buffer is read by
two lanes at once, and the three group symbols of one beam take
3 x 1,168 = 3,504 cycles of its port, so one beam never limits the rate.

In the testbench's sustained workload every beam sends one slot of six
symbols, with the long prefix on symbol 0, and every group is enabled, at
offsets spread evenly from 0 to 512 over the beam and group pairs. The
packets are one to four beats long, each from a beam drawn at random among
those with beats left, and every output is ready. The figure is taken from
the delivery that ends the second symbol period of group symbols to the
last one. The input runs as fast as the block accepts it, and the write
share of each buffer grows with the rate. With
seven beams, 24 group symbols take 8/7 of a symbol of every beam, or 1,253
samples written to each buffer. The period P of 24 group symbols then
follows from P = 6 x (1,024 P / (P - 1,253) + 10), which gives about 7,450
cycles (7,400 without the restart gaps), against the limit of 8,900. At
eight beams the same formula, with 1,096 in place of 1,253, gives 7,290
cycles, and the first run of the workload measured 7,064. The figures of
each release are in the run records. The figure depends on the workload,
and the limit is met for this one.

9.3 Buffer depth and overwrite guard
------------------------------------

Each buffer holds 2,048 samples, 1.87 symbols. The guard holds the write of
sample index W while W minus the oldest index still needed is GUARD_LIMIT
(2,044) or more. The 4 samples between 2,044 and 2,048 cover the two writes
already between the guard and the macro. GUARD_LIMIT is at least 2,043, so
that two symbol starts one beat apart, the older at offset 1,023 and the
newer at offset 0, can both be held from the newer start while the older
window, 2,043 samples past it, is written. A window is complete when its
last sample is written, and can then wait 2,044 - 1,024 = 1,020 samples
(8,301 cycles at the real-time rate) before the guard holds the writer. A held
write fills the beam's write queue and then s_axis_tready falls, so no
sample is lost, but the source is stalled.

Symbol-start beats of one beam are at least 1,096 samples apart. While a
symbol start is live, one of its groups is pending at an offset of at most
1,023, so the guard keeps the writer below that start plus
1,023 + 2,044 = 3,067 samples. The start 3 x 1,096 = 3,288 samples later
cannot be written, and at most three symbol starts of a beam are live at
once. NUM_RECORDS of 4 leaves one record spare, so no symbol start of a
stream within these rules is dropped.

9.4 Offset jump
---------------

The tightest real-time case is a slot boundary at which every group's
offset falls from 512 to 0. The window of symbol 13 of the old slot at
offset 512 runs from 584 samples before the new slot-start beat to 439
samples after it, and is complete 440 samples after that beat. The window
of symbol 0 of the new slot at offset 0 is complete 1,024 samples after the
beat. The two sets of 21 group symbols are then complete only 584 samples
(4,753 cycles) apart instead of 1,096.

A lane serves at most six group symbols of each set. In the worst case it
serves twelve, and the last must start before the guard holds the writer,
1,020 samples after that window is complete. From the first set being
complete to that point is 584 + 1,020 = 1,604 samples, or 13,053 cycles.
Eleven group symbols at the real-time lane rate of 0.8771 take
11 x 1,167.5 = 12,842 cycles, which leaves 211 cycles for the eleven
restart gaps. A gap of up to 19 cycles therefore keeps the input running,
and the restart gap of at most 10 cycles (section 6.6) leaves 101 cycles of
margin. The lanes start the old slot's
last symbol with no backlog, because they are idle for at least 1,851
cycles of every symbol period before it. A long prefix on the new slot's symbol 0
adds 64 samples (521 cycles) to the margin.

10 Floorplan
============

10.1 Outline
------------

The core is 5 to 4, width to height, at 52% starting utilization.
Utilization counts the area of every instance of the scan-inserted netlist,
macros included, over the core area, so the core area A and its width W and
height H follow from the instance area::

    A = (A_macro + A_cell) / 0.52
    W = sqrt(1.25 A)
    H = 0.8 W

The macro area is fixed by the kit::

    A_macro = 7 x 20.33 x 166.6 + 16.72 x 21.6
            = 23,709 + 361 = 24,070 um2

NUM_BEAMS takes the value, 7 or 8, whose first synthesis at full size comes
nearer 50,000 cells. The cell counts of that synthesis, before scan
insertion, are given in the following table.

========= ====== ===================
NUM_BEAMS Cells  Distance to 50,000
========= ====== ===================
8         62,419 12,419
7         59,119 9,119
========= ====== ===================

The block therefore has seven beams. A_cell is the standard-cell area of
the netlist at seven beams with scan inserted. The layout uses the outline
derived from that netlist, as recorded in the run records, with the height
rounded to whole rows (0.27 um) and the width to whole sites (0.054 um).
Both are rounded down, so the start utilization of the deriving netlist
lies a little above 52%. It is held to 52% within 0.5 points. The outline
is then fixed, and so are the pins of release 1.0 (section 10.3). A later
netlist may fill the outline less than 52.5% at the start of placement,
never more. The netlist of release 1.1, with its clock gates, fills 51.0%
(run r16).

The planned size of the block is the count of its final synthesis, 50,531
standard cells and eight macros before scan insertion (run r16). It
replaces the 58,623 cells of release 1.0 (run r09), which had no clock
gates outside the write queues, and the estimate of 47,100 cells at seven
beams (48,400 at eight) that this specification gave before the first
synthesis. The cells of each unit are given in the following table, beside
that estimate.

=========================== ====== ====== ====== ========= ====== ========
Unit                        Copies Cells  Flops  Inverters Other  Estimate
=========================== ====== ====== ====== ========= ====== ========
Input port                  1      1,376  741    257       378    2,000
Write queue                 7      10,753 5,684  1,017     4,052  9,100
Buffer port                 7      200    0      3         197    --
Context                     1      850    540    80        230    1,500
Scheduler                   1      7,847  1,704  1,292     4,851  4,000
Lane                        4      23,928 4,840  4,134     14,954 28,000
Output port                 4      3,407  564    1,117     1,726  1,000
Pass-through                1      2,048  1,024  1,024     0      1,300
Clocks and resets           1      105    38     28        39     200
Scan outputs at the top     1      17     0      0         17     --
Total                              50,531 15,135 8,952     26,444 47,100
=========================== ====== ====== ====== ========= ====== ========

The units are counted by ``make unit-cells``. Registers keep the names of
their units through synthesis. An unnamed inverter or buffer that reads a
register is counted with that register, and other unnamed logic with the
unit whose registers, macro pins and ports its fan-out reaches. Of the
35,209 unnamed cells, 89 other logic cells reach more than one unit. They
are counted with the one of those units that also drives them, or else
with the unit of most of their loads.

The netlist lies 3,431 cells above the estimate. Synthesis uses only flops
with a scan twin, and these have only a QN output, while every register
keeps its polarity, so 4,713 registers are followed by an inverter, which
the estimate allowed for in few places. A register behind a clock gate has
no enable mux, and synthesis can then fold its inversion into the logic in
front of it. The 151 gates of section 4.4 took 8,092 cells off the netlist
of release 1.0, most of them enable muxes and the inverters behind their
flops. The inverters behind the flops alone take the pass-through from
1,024 flops to 2,048 cells.

The scheduler has 7,847 cells against 4,000. Its 28 symbol-start records
each hold a 16-bit start index and slot reference (896 flops), and its 21
window trackers and ten guard terms each subtract 16-bit sample indexes in
every cycle, the guard terms after selecting the write index of their beam
out of seven. Each output port selects one of four 137-bit queue entries,
which takes about 840 cells against the 250 estimated.

The routed netlist of run r16 holds the cells of the units, with the gates
that timing repair remapped, and the cells that the layout adds. These are
given in the following table.

================================ ======
Cells added by the layout        Count
================================ ======
Repair buffers                   4,409
Clock tree cells                 705
Port buffers                     690
Hold buffers                     447
Gates remapped by timing repair  189
Scan output gates                16
================================ ======

Most repair buffers come from timing-driven global placement. About 1,030
drive the 512 first-stage outputs of the pass-through across the macro
band, and about 870 form the scan_en tree to 15,300 scan flops (run r15).

10.2 Placement
--------------

The buffer macros stand in one band across the middle of the core, with
strips of (H - 166.6) / 2 above and below. The macro pins of
fakeram7_2048x39 lie on its west edge in R0. Counted from the macro's lower
edge, the read-data pins take the first 68 um, the write-data pins 70 to
138 um, and the address, enable and clock pins 140 to 165 um. The regions
of the implemented floorplan are given in the following table.

=========================== ===================================================
Object                      Region
=========================== ===================================================
Buffer macros, beams 0 to 3 West bank, mirrored (MY), pins facing east
Buffer macros, beams 4 to 6 East bank, R0, pins facing west
Context macro               Central column between the banks
Scheduler                   Central column between the banks
Lanes                       South strip, beside the read-data pins of the buffers
Write queues                North strip, above the pins of their own macro
Input port, clocks, resets  West column, with the sync_in capture flop at its pin
Output ports                Along the east edge
Pass-through, first stage   South strip
Pass-through, second stage  North strip
=========================== ===================================================

The outermost macro of the west bank has its pins about 70 um from the
central column, past three macros and their channels. The lane outputs
reach the output ports over the east bank on M6 and M7.

Two regions were changed at placement. The write queues were to be fenced
into the channels at the pins of their macros, but the fences pushed the
repair buffers out of the channels and cost 58 ps of slack. The queues are
therefore not fenced. The placer puts each of them in the north strip, next
to the write-side pins in the upper part of its macro's pin edge, and the
channels stay free for routing and hold buffers. The lanes were to sit in
the central column, level with the read-data pins, but forcing them there
cost 196 ps of slack. They are left to the placer, which puts them in the
south strip beside the read-data pins at the lower ends of the macros.

10.3 Pins
---------

The pins are spread over the four edges as given in the following table.
Each pitch is the length of the edge over its pin count.

====== ============================================================ ===== ====== =======
Edge   Ports                                                        Pins  Length Pitch
====== ============================================================ ===== ====== =======
West   Input stream (137), clocks, sync and resets (6), scan (34)   177   H      H / 177
East   Four FFT outputs of 139 pins each                            556   H      H / 556
South  pt_in                                                        512   W      W / 512
North  pt_out                                                       512   W      W / 512
====== ============================================================ ===== ====== =======

The pass-through pins are placed in bit order with pt_out[i] directly above
pt_in[i], so each bit of the long hop runs straight north. On a core wider
than 246 um a pass-through pin lies every 10 or more tracks of M5
(0.048 um) and every 7 or more tracks of M7 (0.064 um).

The west and east pins were placed by the pin placer for release 1.0 and
are frozen there, so that the top's routes to the block stay valid from
one release to the next. The floorplan places them from a table that
``scripts/pin_table.py`` generated from the abstract of release 1.0
(flow/pins.tsv). The pin placer widens each 69 nm M6 pin on the east edge
to 70 nm inward, so those 291 pins reach 1 nm further into the block than
in release 1.0, at the same place.

10.4 Layers
-----------

Signals route on M1 to M7, and M8 and M9 carry only power. The macros block
M1 to M4, so routes over the band use M5 to M7. The 512 bits of the long
hop run vertically over the band on M5 and M7, and take
512 / (W / 0.048 + W / 0.064) = 14.0 um / W of the vertical tracks of those
two layers across the core width, which is 5% at a width of 281 um.

10.5 Power grid
---------------

The grid uses the standard-cell rails on M1 and M2 and straps on M9, 1.6 um
wide every 7.2 um, which the rails reach through via stacks from M2. Every
macro has its supply pins on M4 across its width. Straps on M5 and M8 over
each macro reach those pins, and the M8 straps join the M9 straps above
them. M8 is used over the macros only, because M8 straps over the cells
blocked the via stacks from the rails to M9, and the grid generator could
not place those stacks.

Each via stack from a macro grid's M5 strap to its M8 strap has at most
six rows of cuts at 0.078 um, since the M6 pad of a stack is as tall as
its via array and M6 may be at most 0.64 um tall. The kit's M7-to-M8 via
rule leaves no M7 around its cuts, so the M6-to-M7 via below must have as
many rows to enclose the end cuts. A macro grid's M8 strap runs on to the
far edge of the M9 strap that it meets at the grid's edge, and there it can
cover the first rail stacks of the rows beyond the halo. Those stacks are
removed after the grid is built, and their rails reach M9 through the
strap's other stacks.

The static drop must stay within 3% of the supply on each rail (VDD and
VSS), 21 mV at the typical 0.70 V at which power is analysed. Each buffer
macro draws 1.5 mW (2.1 mA) and the context macro 0.4 mW (0.6 mA), 10.9 mW
or 15.6 mA in all, and the standard cells draw what the activity of the
sustained workload gives. The block is one level, so the whole 3% applies
to its own grid, and the chip's grid carries its drop separately.

10.6 Clock trees
----------------

The trees are built after detailed placement with BUFx8, BUFx12f and
BUFx16f buffers, and clock wires are estimated at the resistance of M5.
The trees are first built together and then each again on its own,
because a tree built together with the others is delayed to meet the
latest, the core tree beyond its insertion limit. hunan_pce8 adds the
rules of section 13.5 for its divided trees. The divided trees are
built under scan_clk, which reaches both through their muxes. The clock
gates are ICGx5, since a smaller gate needs a buffer level of its own below
it, which put the gated write-queue entries 25 to 30 ps behind the rest of
their tree. The tree builder still puts a buffer below each gate, and
balances the core tree to its gated branches, which took the core mean
15 to 20 ps later than in release 1.0 (run r16).

The dividers, their next-state logic, the restart flops and the two
divided-clock buffers are placed in a cluster beside the core clock mux in
the west column. The divider flops are tapped at the root of the core tree,
about 34 ps after the clk_core pin at SS (run r08). The divided clocks then
pass the divider flop, the clock buffer and their own mux, so they start
about 80 ps behind the core tree. The dividers, the clock buffers and the
three clock muxes are SLVT, and so is every buffer, inverter and clock gate
of the two divided trees, which took about a fifth off their delay in run
r08. A delay at the core root was not used, because it widens the on-chip
variation on the sync_in window (section 8.5). For the same window, the
buffers of the core trunk nearest the root may be made SLVT, one level at
a time, as long as the estimated skew at the crossing registers stays
within 68 ps, which leaves 12 ps of the limit for the extracted routes. On
the layout of run r16 the first level already passed that bound, and no
level was swapped.

The macro clock pins are left out while the trees are built. They are
then driven by a tree of their own from the core mux, whose root is
delayed until the macro clocks lead the register mean by about 50 ps. The
sync capture flop is an SLVT SDFHx4 on its own leaf behind a BUFx2.

In shift mode scan_clk enters the divided trees at their muxes and passes
no divider, so the divided trees would lead the core tree by the
difference of the trees' own delays. scan_clk is delayed into those muxes
by BUFx4 stages until the divided trees are level with the core tree or
up to one stage behind it, so that the shift mean, from which the scan
ports and sync_in are timed in shift mode, is not earlier than the core
mean.

Every input port except the two clocks gets a buffer at its pin (BUFx2 on
sync_in, BUFx4 elsewhere), and so does every output driven by a gate other
than a buffer or an inverter.

11 Test
=======

Every flop but the two stages of each reset synchronizer is a scan flop
(SDFHx1 to SDFHx4, whose only output is QN). The macros are not scanned.
The flops are stitched after the first global placement into 16 chains,
each of which holds flops of one clock domain. Within a chain, the flops of
one clock branch (one gate's output, or the domain's root net) follow each
other in order of location, and the dividers lead their chain, so that a
shift path seldom passes between branches whose unshared clock paths take
its hold margin (run r15). In shift every
flop runs on scan_clk, but through the tree of its own domain, and a chain
that stays in one tree needs no lockup latch. No chain is longer than 1,100
flops, so the chains hold at most 17,600 flops and one load takes 11 us at
100 MHz. The design has about 15,100 scan flops, and chains of one domain
each at 900 flops would need 17 to 18 of them. More chains would need more
scan ports than the fixed port list has, so the limit is 1,100.

The clock gates are ICG cells whose test enable is scan_en, so every gated
clock runs during shift. The scan outputs are held at 0 in func mode. The
modes are given in the following table.

====== ========= ======= ======================================================
Mode   scan_mode scan_en Clocks
====== ========= ======= ======================================================
func   0         0       clk_core, with clk_d2 and clk_d4 from the dividers
shift  1         1       scan_clk at every flop
====== ========= ======= ======================================================

Only these two modes are timed. Capture, with scan_mode at 1 and scan_en at
0, runs on scan_clk through the same trees, and its timing is not signed
off. LVT is the base flavour for flops and clock
trees, and SLVT cells must stay below 25% of the instances.

12 Timing exceptions
====================

12.1 Between the functional clocks
----------------------------------

Every path between clk_core and a divided clock is timed. Two directions
are multicycle paths behind an enable that the divider phase gives, clk_core
to clk_d2 is a single-cycle path whose hold check moves one core cycle
later, and clk_d4 to clk_core is a single-cycle path of 1 ns with no
exception. The three exceptions are given in the following table, and
section 4.3 states their rules.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - From, to
     - Timing
     - Enable
   * - clk_d2 to clk_core
     - Setup 2 clk_core cycles at the capturing end, hold 1
     - A core register takes a clk_d2 source only when core_phase is odd,
       or reads a write queue entry after the write pointer has published
       it in such a cycle.
   * - clk_core to clk_d2
     - Setup 1 clk_core cycle, hold 1 clk_core cycle later at the
       launching end
     - A source changes only at the end of a cycle with core_phase even.
   * - clk_core to clk_d4
     - Setup 3 clk_core cycles at the launching end, hold 3
     - A source changes only at the end of a cycle with core_phase 0, or is
       an output queue entry that oq_wptr publishes that way.

core_phase is 0 exactly in the cycles that start with a rising edge of both
divided clocks, which ``d2_rise_even``, ``d4_rise_zero`` and
``phase_zero_both_high`` in pce_clocks assert.

Every register at either end of a path of these exceptions is named in the
following table, with the enable that limits when it changes or is taken
and the RTL assertion that backs it. Names are those of the flat netlist,
without bit indexes and with [*] for a beam, lane or entry index. An
assertion without a label is named by the comment above it. The exception
check (``make check-exceptions``) reads this table, lists every startpoint
and endpoint of both exceptions on the routed layout, and fails on a
register that the table does not name and on a row that matches none.

.. list-table::
   :header-rows: 1
   :widths: 12 8 34 26 20

   * - Exception
     - Side
     - Registers
     - Enable
     - Assertion
   * - clk_d2 to clk_core
     - source
     - ``g_beam[*].u_write_queue.write_pointer``
     - Taken only by published_pointer
     - Write pointer steady when loaded, in pce_write_queue
   * - clk_d2 to clk_core
     - capture
     - ``g_beam[*].u_write_queue.published_pointer``
     - publish, which is core_phase odd
     - Write pointer steady when loaded, in pce_write_queue
   * - clk_d2 to clk_core
     - source
     - ``g_beam[*].u_write_queue.g_entry[*].data``,
       ``g_beam[*].u_write_queue.g_entry[*].mask``,
       ``g_beam[*].u_write_queue.g_entry[*].set``,
       ``g_beam[*].u_write_queue.g_entry[*].slot_start``,
       ``g_beam[*].u_write_queue.g_entry[*].sym_start``
     - Written only while the write pointer has not published the entry
     - Entry steady while read, in pce_write_queue
   * - clk_d2 to clk_core
     - capture
     - ``g_beam[*].u_write_queue.buf_wdata``,
       ``g_beam[*].u_write_queue.rec_valid``,
       ``g_beam[*].u_write_queue.rec_set``,
       ``g_beam[*].u_write_queue.rec_dist``,
       ``g_beam[*].u_write_queue.u_reference_gate.u_cell``
     - launch, which reads only a published entry. buf_wdata, rec_set and
       rec_dist load in every cycle and count only with buf_we or
       rec_valid. The clock gate of slot_reference takes launch of a
       slot-start sample as its enable.
     - Entry steady while read, in pce_write_queue
   * - clk_d2 to clk_core
     - source
     - ``u_input_port.cfg_valid``, ``u_input_port.beat_data``,
       ``u_input_port.beat_set``, ``u_input_port.beat_beam``
     - Held for a whole clk_d2 cycle and taken only when core_phase is odd
     - Command steady when taken, in pce_context
   * - clk_d2 to clk_core
     - capture
     - ``u_context.pending``, ``u_context.write_word``,
       ``u_context.ram_word``, ``u_context.ram_enable``
     - capture, which is cfg_valid with core_phase odd and write_busy 0
     - Command steady when taken, in pce_context
   * - clk_d2 to clk_core
     - source
     - ``u_resets.u_d2_sync.u_stage2``
     - Released at a clk_d2 edge
     - ``d2_state_stable`` in pce_resets
   * - clk_d2 to clk_core
     - capture
     - ``u_resets.d2_seen``
     - core_phase odd
     - ``d2_state_taken_odd`` in pce_resets
   * - clk_core to clk_d2
     - source
     - ``u_resets.d2_rst``, ``u_resets.d2_port_en``
     - Loaded only at the end of a cycle with core_phase even
     - ``d2_reset_published`` and ``d2_enable_published`` in pce_resets
   * - clk_core to clk_d2
     - source
     - ``g_beam[*].u_write_queue.freed_pointer``
     - Loaded only at the end of a cycle with core_phase even, and reset
       only while d2_rst holds its readers
     - Freed pointer steady at every clk_d2 edge, in pce_write_queue
   * - clk_core to clk_d2
     - source
     - ``u_context.write_busy``
     - Loaded only at the end of a cycle with core_phase even, reset
       included
     - ``write_busy_even`` in pce_context
   * - clk_core to clk_d2
     - source
     - ``scan_in``
     - Reaches only scan inputs of chain heads, which func mode never
       selects
     - Equivalence proof of the layout netlist with scan_en at 0
   * - clk_core to clk_d2
     - capture
     - ``u_input_port.*``, ``g_beam[*].u_write_queue.*``,
       ``u_input_port.g_mask[*].u_gate.u_cell``,
       ``u_input_port.u_beat_gate.u_cell``
     - Take the sources at clk_d2 edges, where they never change. The mask
       gates take d2_rst into their enable, and the beat register's gate
       takes write_busy
     - As the sources
   * - clk_core to clk_d2
     - capture
     - ``u_passthrough.*``, ``g_beam[*].u_write_queue.g_entry[*].*``
     - Chain heads, which take scan_in at SI alone
     - As the scan_in row
   * - clk_core to clk_d4
     - source
     - ``g_lane[*].u_lane.oq_wptr``
     - Loaded only at the end of a cycle with core_phase 0
     - ``wptr_phase`` in pce_lane
   * - clk_core to clk_d4
     - source
     - ``g_lane[*].u_lane.entry_data``, ``g_lane[*].u_lane.entry_flags``,
       ``g_lane[*].u_lane.entry_beam``, ``g_lane[*].u_lane.entry_group``,
       ``g_lane[*].u_lane.entry_first``, ``g_lane[*].u_lane.entry_last``
     - Written only while oq_wptr has not published the entry
     - ``open_unpublished`` and ``fill_unpublished`` in pce_lane
   * - clk_core to clk_d4
     - source
     - ``u_resets.d4_rst``, ``u_resets.d4_port_en``
     - Loaded only at the end of a cycle with core_phase 0
     - ``d4_reset_published`` and ``d4_enable_published`` in pce_resets
   * - clk_core to clk_d4
     - capture
     - ``g_lane[*].u_output_port.tdata_n``,
       ``g_lane[*].u_output_port.u_data_gate.u_cell``,
       ``g_lane[*].u_output_port.tlast``,
       ``g_lane[*].u_output_port.tuser``
     - load, which takes only an entry between oq_rptr and oq_wptr
     - ``open_unpublished`` and ``fill_unpublished`` in pce_lane
   * - clk_core to clk_d4
     - capture
     - ``g_lane[*].u_output_port.oq_rptr``,
       ``g_lane[*].u_output_port.tvalid``
     - Compared with oq_wptr and gated by d4_port_en and d4_rst, all of
       which change only at the end of a cycle with core_phase 0
     - ``wptr_phase`` in pce_lane, ``d4_reset_published`` and
       ``d4_enable_published`` in pce_resets

No scan path appears between the clocks in func mode, since scan_en and
scan_mode are held at 0, and no core_phase or clock gate enable register
lies on a path of either exception.

From clk_d2 to clk_core the hold setting moves the hold check back to the
edge that a single-cycle path would check, so hold there depends on the
trees matching within the 80 ps skew limit. From clk_core to the divided
clocks the hold check lies one core cycle after the capturing edge, as
section 4.3 derives. No multicycle or false path is
set between two registers of one clock.

No false path or clock group is set between registers of the three
functional clocks. scan_clk exists only in the shift constraints and the
functional clocks only in the func constraints, so the two sets need no
clock groups, and scan_mode and scan_en are held constant in each mode.

12.2 Port exceptions
--------------------

Two exceptions start at input ports. They are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Ports
     - Mode
     - Exception
     - Reason
   * - rst_core_n, rst_d2_n, rst_d4_n
     - func, shift
     - Maximum delay of 1,000 ps to the clear pins of the synchronizer
       stages, and a false path for hold
     - An assertion must reach every stage within one clk_core cycle. The
       release is synchronized inside the block.
   * - scan_in
     - func
     - False path for setup. The hold check stays.
     - scan_en is held at 0, so no register takes scan_in.

The reset inputs are asynchronous and are not paths between clocks.

The scan_in exception is a false path from an input port whose delay is
given on clk_core, and it ends at scan flops of all three domains. Its
paths into clk_d2 and clk_d4 flops therefore run between clocks, and its
paths into clk_core flops lie inside one clock. It rests on the
equivalence proof of the layout netlist against the RTL with scan_en held
at 0, which shows that no register takes scan_in in func mode. In shift
mode scan_in is timed on scan_clk with no exception.

13 Eight-beam derivative hunan_pce8
===================================

hunan_pce8 is the same RTL at NUM_BEAMS 8, for a product that serves all
eight beams that the requirements plan. It has eight buffer macros, one
per beam, and the context macro, nine macros in all, on its own outline.
Its top module is ``hunan_pce``, like that of the seven-beam block, and
its build defines ``PCE_NUM_BEAMS`` as 8, which ``pce_pkg`` reads (seven
when it is not defined). Every target of this specification applies to it
unchanged: the clocks, the port budgets, the insertion and skew limits, the
flavour share, the layers, the IR drop and the throughput limit of 24 group
symbols in 8,900 cycles, which at eight beams is one symbol period of every
beam and group. The power and cell-area goals of release 1.1 belong to
hunan_pce alone. Where this section gives no other value, sections 1 to 12
hold for hunan_pce8 with eight in place of seven.

13.1 Outline
------------

The outline follows section 10.1 from the first synthesis of the RTL of
release 1.1 at eight beams: 54,121 instances, 16,274 flops to scan and a
netlist with the sha256 486171907b9f. With the scan flops the instance
area is 37,657.2 um2, of which the macros take::

    A_macro = 8 x 20.33 x 166.6 + 16.72 x 21.6
            = 27,096 + 361 = 27,457 um2

so the standard cells take 10,200 um2. At 52% the core needs 72,417.7 um2,
which at 5 to 4 gives 300.87 x 240.70 um. Rounded to whole sites and rows
this is 5,569 sites and 891 rows, a core of 300.726 x 240.570 um (52.05%),
and with the margins of 1.35 and 1.08 um on each side a die of
303.426 x 242.730 um, or 73,650.6 um2 (``make outline DESIGN=hunan_pce8``).
Both are rounded down, as in section 10.1, so the start utilization is
52.05%, within the 0.5 points that section 10.1 allows. Rounding either
up would give a die of about 73,730 um2, over the die-area limit of
73,651 um2, which holds this outline.

13.2 Floorplan
--------------

The eight buffer macros stand in one band across the middle of the core,
as in section 10.2, with strips of (240.57 - 166.6) / 2 = 36.99 um above
and below, against 31.45 um in hunan_pce. The banks hold four macros each,
so the band is symmetric. The regions are given in the following table.

=========================== ===================================================
Object                      Region
=========================== ===================================================
Buffer macros, beams 0 to 3 West bank, MY, pins facing east
Buffer macros, beams 4 to 7 East bank, R0, pins facing west
Context macro               Middle of the central column, beside the scheduler
Scheduler                   Central column between the banks
Lanes                       South strip, beside the read-data pins
Write queues                North strip, above the pins of their own macro
Input port, clocks, resets  West column and the west ends of the strips
Output ports                Along the east edge
Pass-through, first stage   Band of 3.24 um along the south edge
Pass-through, second stage  Band of 3.24 um along the north edge
=========================== ===================================================

The widths across the band, from west to east, are given in the following
table. The columns and channels keep the widths of hunan_pce.

============================================ ========
Part                                         Width um
============================================ ========
West column                                  14.04
West bank: 4 macros and 3 channels of 10.8   113.72
Central column                               48.45
East bank: 4 macros and 3 channels of 10.8   113.72
East column                                  10.80
Core                                         300.73
============================================ ========

The central column is 48.45 um wide, against 65.75 um in hunan_pce, and
holds 7,710 um2 of rows beside the context macro. The scheduler had 7,847
cells at seven beams and grows with its 24 beam and group pairs and eight
records; it fills about a quarter of the column. The pin edge of the
outermost macro of each bank lies 93.4 um from the central column, the
same distance as the west bank of hunan_pce.

13.3 Pins and pass-through channels
-----------------------------------

The pins are spread as in section 10.3, with the same port list. The pin
pitches on the larger outline are given in the following table.

====== ===== ====== =========
Edge   Pins  Length Pitch um
====== ===== ====== =========
West   177   240.57 1.359
East   556   240.57 0.433
South  512   300.73 0.587
North  512   300.73 0.587
====== ===== ====== =========

hunan_pce8 has no earlier release, so its west and east pins are placed by
the pin placer on M4 and M6, with no table, except the clock, sync and
reset pins. Those six are placed at the middle of the west edge, in the
order and spacing of the cluster of release 1.0, so that the core tree
starts from the middle of the edge wherever the placer puts the rest. The
floorplan check holds clk_core within 15 um of the middle of the west
edge. The pass-through pins stand in
bit order with pt_out[i] straight above pt_in[i], one every 12.2 tracks
of M5 (0.048 um) and 9.2 tracks of M7 (0.064 um).

The 512 bits of the long hop run north over the whole core on M5 and M7
and take 512 / (W / 0.048 + W / 0.064) = 14.0 / W of the vertical tracks
of those layers, 4.7% at W = 300.73. The macros block M1 to M4, so a bit
crosses a macro on M5 to M7, where the macro grid's M5 straps (0.12 um
every 4.32 um) take about 6% of the M5 tracks. About 35 bits cross each
macro. The buffers that drive the hop can stand only in the strips, the
columns and the channels. Across the band those are 300.73 - 8 x 20.33 =
138.1 um wide, against 144.6 um in hunan_pce, so the hop keeps about the
same room for its buffers, and each bit has a whole clk_d2 cycle.

13.4 Power grid and IR drop
---------------------------

The grid is that of section 10.5, stretched over the larger outline: M9
straps every 7.2 um, and M5 and M8 straps over each of the nine macros.
The eight buffer macros draw 8 x 1.5 = 12.0 mW and the context macro
0.4 mW, 12.4 mW or 17.7 mA at 0.70 V, against 10.9 mW in hunan_pce. The
standard cells of hunan_pce drew about 44 mW at the workload, and those of
hunan_pce8 are expected to draw about 8/7 of the beam-dependent share, so
the power density stays near that of hunan_pce (0.82 mW per 1,000 um2),
whose worst rail dropped 1.33%. The drop is expected to stay under 2%,
against the limit of 3% per rail.

13.5 Clock trees
----------------

The trees are built as in section 10.6, from the clock pins at the middle
of the west edge (section 13.3). On hunan_pce the clk_core insertion was
330.6 ps of 350 at SS and the skew at the crossing registers 67.9 ps of 80
(run r16). hunan_pce8 has 7.5% more flops and an outline 4.8% wider and
taller. From the middle of the west edge, the path to the farthest sink
grows by about 25 um and a few leaves are added, while the depth of the
tree stays. The insertion is expected to grow by 5 to 10 ps, to 336 to
341 ps, which leaves 9 to 14 ps.

The core trunk is made SLVT level by level as in section 10.6, with its
own bound on the estimated skew at the crossing registers. On hunan_pce8
the extracted skew came out 20.5 ps above the tree stage's estimate, where
it came out up to 15 ps above on hunan_pce, so the bound is 57 ps, against
68 ps on hunan_pce. Two levels fit within it in run r18, and four since
the rules below (run r24). Each level takes
the core mean about 6 ps earlier, which widens the sync_in window and
raises the skew from clk_d2 launch to clk_core capture by as much.

The clk_d2 tree grows more than the core tree, with 7,280 sinks against
6,555, so the skew from clk_d2 launch to clk_core capture at the crossing
registers comes nearer its limit of 80 ps than on hunan_pce.

Since release 1.4, three rules of the tree stage hold the divided clocks
at the crossing registers by the structure of the trees, where release
1.3 left that to the depth that the tree builder gave each tree. On two
netlists of nearly one design, the builder gave the clk_d2 tree 8 levels
of cells on one and 7 on the other, which took its mean 23.5 ps later at
the tree stage (381.7 against 358.2 ps), and the routed crossing skew of
the first came out 85.4 ps against 80 (runs r20 and r24). No level of its
core trunk could then be made SLVT, since the estimate at level 0 already
stood beyond the bound of 57 ps.

- The two divided-level flops are SDFHx4 and the two divided-clock
  buffers BUFx6f, all SLVT, against SDFHx1 and BUFx4. The core mux drives
  the divider flops with an edge of about 47 ps at SS, on which the larger
  flop switches 10 ps sooner, so the divided muxes are reached 17 to 19 ps
  earlier.
- The clk_d2 registers on paths to or from clk_core are found on the
  ideal clocks, by up to 256 unique paths to each end, without ports and
  scan inputs (5,657 registers on hunan_pce8). The clock pin through
  which each takes its clock, that of the clock gate in front of it or
  its own, leaves the clk_d2 tree once the core tree is built again. The
  40 gates and 121 register pins are then driven from the clk_d2 mux
  through an SLVT BUFx12f of their own, on which the builder builds a
  second tree, balanced to the gated branches behind the gates. Its root
  is delayed by SLVT BUFx12f stages, as the macro tree's is, until those
  registers lag the clk_core mean by at least 12 ps and as near 20 ps as
  the stages allow. The lag splits the 50 ps by which the rest of clk_d2
  trails the core mean between the skew at the crossings and the skew
  within clk_d2. The rest of clk_d2, about 1,630 registers of the input
  port and the pass-through, stays on the builder's own tree.
- The macro root buffer takes the size (BUFx6f to BUFx16f) and flavour
  that leave the least macro lead at or above 58 ps, since each ps of
  lead beyond the aim adds to the clk_core skew, whose other end is the
  sync capture clock. The sync ECO chooses its flavours and size so that
  the clk_core skew from the earliest macro clock to the sync capture
  clock stays within 78 ps at SS, 2 ps inside the limit, as one more
  slack of each choice.

The core trunk is then made SLVT level by level within the bound of 57
ps as before, and four levels fit on both netlists.

The sync_in window loses about 0.2 ps for each ps of core insertion
(section 8.5), so 5 to 10 ps more insertion takes it from 4.4 ps to about
2.4 to 3.4 ps. The flavour steps of its two buffers move the window by
about 5 ps, which is coarser than that, so the ECO stage of hunan_pce8
also chooses the flavours of the two buffers above the capture clock's own
buffer, and the size of the port buffer on sync_in (BUFx2, BUFx3, BUFx4f
or BUFx6f), which moves the window in steps of about 1 ps. A port buffer
of another size is legalized, and the nets of the cells that it moves are
routed again. On the layouts of run r20 the register that the input
delays count from gave windows of 0.5 to 2.3 ps over the choices of
the clock buffers, against 3.1 ps on layout G of run r18.

The macro clocks lead the register mean by about 10 ps less on the routed
layout than at the tree stage, so hunan_pce8 aims the tree stage at a lead
of 58 ps, against 50 ps on hunan_pce, to keep the write hold margin of
section 8.4 at FF.

13.6 Buffer read through an eight-way select
--------------------------------------------

Each lane reads the buffer of the beam that it serves, through an
eight-to-one select of the macros' read data. The select has three levels,
as the seven-to-one select had. The read-data pins of the outermost macros
lie 235.2 um apart (x = 35.7 and 270.9 um), against 221.4 um in hunan_pce.
A lane register in the south strip lies up to 67.5 um below the highest
read-data pin, and the four lanes take about 140 um of the strip's width,
so the farthest read pin is up to about 230 um from the farthest lane
register. The terms of section 8.3 become the following.

========================================= =====
Term                                      ps
========================================= =====
Macro clock to output (218, derated 10%)  240
Route, 230 um                             147
Eight-to-one select                       60
Lane register setup                       25
Skew                                      40
Setup uncertainty                         30
Sum                                       542
========================================= =====

The sum of 542 ps exceeds the budget of 470 ps that section 8.2 gives the
read, but the read still closes in the cycle of 1,000 ps with 458 ps to
spare, and the buffer macros are still clocked ahead of the registers
around them. On the first layout of hunan_pce8 the worst read path runs
206 um from the read pin of beam 0 to a lane register and leaves 481 ps of
setup slack at SS (run r18).

13.7 Output beat spacing
------------------------

When a symbol of every beam is waiting with all groups enabled and every
mN_axis_tready is held at 1, an output of hunan_pce8 also starts its next
group symbol on the clk_d4 edge after the last beat of the previous one,
once no buffer macro is being written. Four lanes that each hold a current
and a next group symbol need eight beams, so hunan_pce8 never waits for a
free buffer there, while hunan_pce can (section 6.7). The extra testbench
checks both properties in its spacing run.

13.8 Scan chains
----------------

The 16,274 scan flops are stitched as in section 11 into 16 chains of at
most 1,100 flops, each in one clock domain. At eight beams about 8,430
flops run on clk_core, 7,280 on clk_d2 and 560 on clk_d4, which the
stitching shares as eight, seven and one chains, the longest about 1,054
flops. One load takes at most 11 us at 100 MHz.

13.9 Builds
-----------

Both designs are built from the same RTL and scripts. Each has its own
design file (``design.json`` and ``design_hunan_pce8.json``, which defines
PCE_NUM_BEAMS), sign-off configuration, layout settings
(``flow/hunan_pce.tcl`` and ``flow/hunan_pce8.tcl``) and build folder
(``build/DESIGN``), and the make variable DESIGN selects one. The
hand-off views of the derivative are named hunan_pce8 and hold the
module hunan_pce, so a chip takes one of the two blocks, not both.

13.10 Boundary of the timing models
-----------------------------------

The timing model's writer finds the arcs of each input with every output
at the largest load index of its table (46 fF) and every other input at
its largest slew index, and it does not follow the arc from CON to SN
inside the kit's full adder (run r20). The arcs of hunan_pce8 are kept
clear of all three as follows.

- Every output whose net is also read inside the block gets a BUFx4 of
  its own at the pin, which drives the port alone. Since release 1.6 the
  FFT data outputs and pt_out are driven by their flops' inverting
  outputs, which the scan chains also take, and a few tag and valid
  outputs are read back by the output port's hold muxes, 1,030 outputs in
  all on the layout of release 1.7 (run r29). hunan_pce isolates its
  outputs in the same way since release 1.6 (1,043 outputs in release
  1.7).
- Every full adder on a port path, between an input and its first
  register or between a last register and an output, is split into an
  XOR2 and an XNOR2 for SN and a MAJ and an inverter for CON
  (``scripts/port_adders.tcl``, ``make adders DESIGN=hunan_pce8``), after
  synthesis and ahead of the layout. The step finds the adders by a walk
  over the netlist from the ports through the logic to the first register
  or macro, and names no cell. The rest of the netlist keeps its adders.
  Two adders lie on port paths, both on s_axis_tvalid's path to the
  skid counter, so the netlist gains six cells. With the RTL of release
  1.7 it fills the outline of section 13.1 to 52.47%, within the 52.5%
  that the outline allows (run r29). The split netlist is proved equal to the RTL,
  and a check of the same step fails on any full adder left on a port
  path. Since release 1.5 the step also runs for hunan_pce, whose netlist
  has two such adders on the same path.
- The slews of other inputs reach none of the arcs: on the layout
  without full adders of run r20, and on that of run r24 with the adders
  on port paths split, every setup and hold arc read back within 0.01 ps.

Without the first, the setup arcs of mN_axis_tready came out 6.4 ps late,
and without the second, that of s_axis_tvalid came out up to 10.5 ps
early (run r20). On the synthesized netlist with ideal clocks, the model's
setup arc of s_axis_tvalid stood 11.10 ps under flat timing with the two
adders and 0.08 ps over it after the split (run r24). Release 1.2.1 to 1.3
left the full adder out of the whole netlist, which grew it from 54,121 to
60,081 cells and by 752 um2 and filled the outline to 53.09%. A first
layout with the two adders split missed the skew between clocks at the
crossing registers (85.4 ps at SS, run r20), which section 13.5 now holds
by the structure of the clk_d2 tree. hunan_pce keeps its release 1.1 layout, whose
mN_axis_tready arcs stand up to 4.8 ps late. Its models were not examined
for the adder's arc, and its read-back passes (integration notes, section
8.2).

14 Spare cells
==============

The base layers of hunan_pce8 (revision A) contain spare cells, so that a
late fix to its function can be made in the metal and via masks alone.
Revision A uses none of them, and its function stays that of release
1.2.1. Revision B (section 15) is the first fix made with them. hunan_pce
has no spares, and its layout stays that of release 1.1.

14.1 Sizing
-----------

The spares are sized from the patch that a small late fix of each unit
would need. Every part of such a fix changes one signal, and its cells are
counted part by part from the patterns in the following table.

========== ===================================================== ===============================
Pattern    Change                                                Cells
========== ===================================================== ===============================
Term       One more input to an AND or OR condition              NAND2xp5, INVx1
Stage      A one-bit signal delayed by one cycle                 SDFHx1, INVx1
State      A new flag with a load enable and a synchronous reset SDFHx1, AO22x1, NOR2xp33, INVx1
Accumulate A flag ORed into a register over a packet             NOR2xp33, AO22x1, a tie-high input
========== ===================================================== ===============================

The kit's scan flop SDFHx1 has only the inverted output QN, so the Stage
pattern ends in an inverter. The State pattern selects between the
inverted new value and QN in the AO22x1, whose output is the inverse of
the next state, and the NOR2xp33 takes that output and the reset to give
the next state. Its INVx1 inverts the load enable. A flag on clk_d2 has no
reset (section 14.5), and its NOR2xp33 then takes the tie-low and serves
as the inverter. Each count assumes that the signals which a part combines
are already nets of the routed netlist in the polarity that it needs. The
cluster's extra INVx1 (section 14.2) serves where one polarity is missing,
and a signal that synthesis has merged into a larger gate costs more, so
the counts are estimates.

The example fix of each unit and the cells that it needs are given in the
following table, for one copy of the unit. The write queue and the buffer
port of a beam share one cluster.

.. list-table::
   :header-rows: 1
   :widths: 13 6 9 35 15 4 4 4 4 4 5

   * - Unit
     - Copies
     - Clock
     - Example fix
     - Patterns
     - NAND2
     - NOR2
     - INV
     - AO22
     - SDFH
     - Cells
   * - Input port
     - 1
     - clk_d2
     - A context write decoded from the first beat of a packet alone (a
       term of first_beat). One more bit of packet state, loaded at the
       first beat of a packet and without a reset, with a term of it in
       the error-injection decode.
     - Term, State, Term
     - 2
     - 1
     - 3
     - 1
     - 1
     - 8
   * - Clocks and resets
     - 1
     - clk_core
     - The reset request held for one more core cycle (a stage of
       request, with a term of it in busy)
     - Stage, Term
     - 1
     - 0
     - 2
     - 0
     - 1
     - 4
   * - Write queue and buffer port
     - 8
     - clk_d2, clk_core
     - wq_space withheld for one clk_d2 cycle after it rises (a stage of
       space, with a term of it in wq_space). Writes held for one core
       cycle after each symbol-start record (a stage of rec_valid, with a
       term of it in launch).
     - Stage, Term, Stage, Term
     - 2
     - 0
     - 4
     - 0
     - 2
     - 8
   * - Context
     - 1
     - clk_core
     - Lane reads held for one core cycle after a macro write (a stage of
       ram_we, with a term of it where capture holds off the read grant).
       One more term in the write enable of the macro.
     - Stage, Term, Term
     - 2
     - 0
     - 3
     - 0
     - 1
     - 6
   * - Scheduler
     - 1
     - clk_core
     - Grants held for one core cycle after the logic reset ends (a stage
       of core_rst, with a term of it in any_lane). One more bit of grant
       state, with a term of it in any_lane. One more term in the choice
       of idle lanes.
     - Stage, Term, State, Term, Term
     - 3
     - 1
     - 5
     - 1
     - 2
     - 12
   * - Lane
     - 4
     - clk_core
     - The corrected flag of a sample cleared when the sample is also
       uncorrectable. A buffer read held for one core cycle after the lane
       starts a group symbol (a stage of the start, with a term of it in
       the read enable). One more bit of read state, with a term of it in
       the read enable.
     - Term, Stage, Term, State, Term
     - 3
     - 1
     - 5
     - 1
     - 2
     - 12
   * - Output port
     - 4
     - clk_d4
     - A tag bit accumulated over a group symbol (the rule of revision B).
       A tag bit passed on the first beat of a group symbol and 0 on the
       others.
     - Accumulate, Term
     - 1
     - 1
     - 1
     - 1
     - 0
     - 4

A fix that must be repeated in each of the scheduler's 24 window trackers,
in each symbol-start record, in each entry of a queue or in every bit of a
bus needs more cells than the spares hold, and therefore new base layers.
Delaying a registered event together with the data that goes with it is
such a bus fix. rec_valid one core cycle later needs rec_start, rec_dist
and rec_set delayed with it (33 flops, or as many hold muxes), entry_last
one beat later needs a flop that loads only with each beat, which the
Stage pattern does not give, and the tag flags one stage later need a flop
for each flag. No example above delays an event that carries data.

The pass-through holds no logic between its two stages, and its latency
is fixed by its owner, so it has no example fix and no spares of its own.
The dividers and the reset synchronizers are not covered either, because
a patch there would change a clock or an asynchronous path, and neither
are the registers at either end of a path between clocks (section 14.5).

14.2 Kinds and counts
---------------------

The spares stand in clusters, one for each copy of a unit. A cluster holds
the cells of its unit's example fix, one BUFx2 and one INVx1 more for a
change of polarity or a metal-only timing fix, and one TIEHIx1 and one
TIELOx1. Every spare is of the base flavour, LVT. A metal-only change
cannot alter a cell's flavour later, so a timing fix with spares uses LVT
cells alone. The contents of each cluster are given in the following
table.

=========================== ======== ===== ==== === === ==== ==== ==== =====
Cluster                     Clusters NAND2 NOR2 INV BUF AO22 SDFH Ties Cells
=========================== ======== ===== ==== === === ==== ==== ==== =====
Input port                  1        2     1    4   1   1    1    2    12
Clocks and resets           1        1     0    3   1   0    1    2    8
Beam (write queue, buffer)  8        2     0    5   1   0    2    2    12
Context                     1        2     0    4   1   0    1    2    10
Scheduler                   1        3     1    6   1   1    2    2    16
Lane                        4        3     1    6   1   1    2    2    16
Output port                 4        1     1    2   1   1    0    2    8
=========================== ======== ===== ==== === === ==== ==== ==== =====

The spare flop of a cluster runs on the clock of its unit, and a beam's
cluster has one flop on clk_d2 and one on clk_core. The output port
clusters hold no flop (section 14.5). Of the 29 spare flops, 20 run on
clk_core and 9 on clk_d2.

The totals over the 20 clusters are given in the following table, with
the area of each kind from the kit's LEF, which is the same in every
flavour. The area is an estimate, made before any layout with spares.

========== ===== ============ ==========
Kind       Count Area um2     Total um2
========== ===== ============ ==========
NAND2xp5   40    0.0583       2.33
NOR2xp33   10    0.0583       0.58
INVx1      89    0.0437       3.89
BUFx2      20    0.0729       1.46
AO22x1     10    0.1312       1.31
SDFHx1     29    0.3645       10.57
TIEHIx1    20    0.0437       0.87
TIELOx1    20    0.0437       0.87
Total      238                21.90
========== ===== ============ ==========

The 238 cells are 0.4% of the 60,081 cells of the synthesis of release
1.2.1 (section 13.10), and the 21.9 um2 is 0.2% of the standard-cell area
of 10,895 um2 that sign-off read on layout E of run r18. The spares are
inserted after the start of placement, so the start utilization (53.09%
for the netlist of release 1.2.1, section 13.10) stays as it is, and they
add about 0.03 points to the final utilization.

The kit's xp cells are on the layout's list of cells that repair must
not choose. The spare stage creates its cells by name, which that list
does not prevent.

14.3 Places
-----------

Each cluster is placed next to its unit, in the region that section 13.2
gives the unit, at an anchor that the spare stage finds by name after
global placement. The places are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - Cluster
     - Region
     - Anchor
   * - Input port
     - West end of the north strip, or the west column
     - The register of ``u_input_port`` nearest the centroid of its registers
   * - Clocks and resets
     - West column
     - The clock and reset pins at the middle of the west edge (section
       13.3)
   * - Beam b (8)
     - North strip, at the upper end of the channel or central column that
       the pins of buffer macro b face
     - The lowest rows of the north strip, straight above the macro's
       address and enable pins, which lie 140 to 165 um above its lower
       edge
   * - Context
     - Central column
     - The signal pins of the context macro
   * - Scheduler
     - Central column
     - The register of ``u_scheduler`` nearest the centroid of its registers
   * - Lane l (4)
     - South strip, where the placer puts the lanes (section 10.2)
     - The register of ``g_lane[l].u_lane`` nearest the centroid of its registers
   * - Output port l (4)
     - East column
     - The register of ``g_lane[l].u_output_port`` nearest the centroid of its registers

The pins of the west bank's macros face east and those of the east bank
face west, so the macros of beams 3 and 4 face the central column and the
others face a channel of their own bank. A beam's cluster sits above that
channel or column, within reach of the write queue, which lies in the
north strip next to the write-side pins of its macro (section 10.2), and
of the buffer port's cells at the macro's pins. The channels themselves
stay free for the read buses and the hold buffers. A cluster stands in
rows of about 4 um from its anchor, into the channel or column beside a
macro and around the anchor elsewhere, and detailed placement legalizes
it with the other cells.

A unit that the placer spreads around a macro can have the centroid of
its registers on the macro, so the anchor is the unit's register nearest
that centroid. On the layout of revision A of run r22 each cluster came
out within 3 um by 2 um. Lane 2's register nearest its centroid lies in
the channel between the macros of beams 5 and 6 (x 236 to 238 um, y 124
to 126 um), so its cluster stands there and not in the south strip.

14.4 Tie-offs
-------------

Every input of a spare gate and the D pin of every spare flop is connected
to the TIELOx1 of its cluster, and the TIEHIx1 drives nothing. An unused
spare therefore has constant inputs and a constant output that drives no
net, and draws only leakage. The ties stand beside their cluster, so that
each tie net is short and stays on the lower layers.

A patch connects the inputs that it uses to its own nets. It leaves an
input that it needs at 0 on the TIELOx1, and takes an input that it needs
at 1 from a net of the logic where it can: an AO22x1 serves as an AO21
with B1 and B2 on the same net, and a NAND2xp5 as an inverter with both
inputs on one net. The sign-off command's frozen check counts a TIEHIx1
that drove nothing in revision A and drives a pin in the patch as an added
cell (cells_added 4 on the first ECO run of run r22), and the issue of
revision B asks for none, so revision B uses no TIEHIx1. A tie that loses
all its loads stays in place, because a metal-only change removes no
cell. All of these changes lie in the wires and vias between the pins.

14.5 Spare flops
----------------

The spare flops are SDFHx1 scan flops. The clock pin of each is connected
to the root net of its unit's clock, the output of that clock's mux in
pce_clocks, before the trees are built. The tree builder then makes the
flop an ungated sink of that clock's tree near its place, like any other
register of the clock. These nets are core_clk and d2_clk (section 4.1).
D is tied low, SE is connected to scan_en, and the scan stitching puts the
flop in a chain of its clock domain by location, as it does every other
scan flop (section 11).

A patch connects D and adds loads to QN, and leaves CLK, SE, SI and the
chain's link from QN to the next scan input as they are. A patch flop
therefore keeps its clock, its place in the tree and its place in the
chain, and the clock tree needs no change. A patch that needs the true
output takes it through an INVx1, and a load enable is made with the State
pattern of section 14.1.

A spare flop takes part in no path between clocks. The logic that a patch
puts in front of its D starts only at registers and inputs of its own
clock, and its QN reaches only registers of its own clock. A register at
either end of a path of the exceptions of section 12.1 must change or be
taken only in the phase that section 4.3 allows. A spare flop copied from
such a register one cycle earlier or later breaks that rule (a port enable
one core cycle later changes on a clk_d2 edge, and a lane read that yields
to a configuration command one cycle earlier takes cfg_valid in an even
core cycle). A spare flop that kept the rule would still be a register
that the table of section 12.1 does not name, which the exception check
fails on. A fix may still change the logic in front of a
register that the table names, within that register's rule, as revision B
does at tuser[6] (section 15.2).

The same rule sets two more limits. d2_rst is a clk_core register, so a
flop on clk_d2 with a synchronous reset would be a capture register of the
clk_core to clk_d2 exception. The spare flops on clk_d2 therefore have no
reset, and serve only where their value is loaded before it is used. Every
load, valid and reset term of the output port comes from clk_core
(oq_wptr, d4_port_en and d4_rst), so a flop there would almost always lie
on a path of the clk_core to clk_d4 exception, and the output port
clusters hold no flop.

No spare flop heads a chain. A chain head takes scan_in, and section 12
names by unit the registers that take scan_in at the head of a chain, so a
spare flop there would be a register that the exception table does not
name. The stitching therefore puts a spare flop that would come first in
its chain in second place.

The spare flops are shared over the chains of their domains. Against the
longest chain of 1,054 flops in run r18, the longest chain is expected to
hold about 1,057 flops, within the limit of 1,100 of section 13.8.

14.6 Insertion
--------------

The spares are inserted by a stage of their own between global placement
and scan stitching, which runs in the build of hunan_pce8 alone. The stage
performs the following steps:

1. It finds each unit's registers and macro pins by name and computes the
   anchors of section 14.3.
2. It creates the cells of each cluster in rows from the anchor, named
   ``spare_CLUSTER_KIND_N`` (for example
   ``spare_port2_AO22x1_0``), where CLUSTER is one of input, resets,
   beam0 to beam7, context, scheduler, lane0 to lane3 and port0 to port3.
3. It ties every gate input and flop D pin to the cluster's TIELOx1, and
   connects each flop's SE to scan_en and its clock pin to the root net of
   its clock.
4. It marks every spare, the ties and the tie nets dont_touch, so that
   repair does not resize, buffer or remove them.

The scan stitching lifts the mark from the spare flops while it connects
their scan inputs and outputs, and sets it again. A dont_touch flop stops
the tree builder, so the clock tree stage lifts the mark from the spare
flops before it builds the trees and sets it again before the repair that
follows them. The nets from a spare flop's QN to
the next scan input are not marked, so hold repair can pad that link of
the chain like any other. The layout's own swaps of flavour and size
change a cell's master directly, past the mark, so each of them skips
every cell named ``spare_*``. The one that could reach a spare is the hold
ECO of revision A's ECO stage, which swaps the register that launches a
hold miss at FF from LVT to RVT and would otherwise take a spare flop that
launches a link of a chain.

Detailed placement legalizes the spares with the other cells. Its tie
repair gives each tied pin a tie cell of its own, and left the 20 marked
ties and their nets as they are (run r22). The final stage counts the
spares by master and fails unless each of the 238 has the kind and size
that its name gives, in LVT; on revision A of run r22 all did.

14.7 Proofs and sign-off
------------------------

An unused spare is logic with tied inputs and no observable output. The
equivalence proofs, both sign-off's (equiv against the synthesized
netlist, rtl against the RTL) and the project's proofs of the placed and
routed netlists, compare the final netlist with its reference in
functional mode, with scan_en held at 0. They compare every output port
but the scan outputs, and the next state of every register that the
reference has, from matching start states. An unused spare gate
drives no net. An unused spare flop takes a constant D and drives only the
scan input of the next flop in its chain, which scan_en at 0 never
selects, or the gate of a scan output, which the proofs do not compare. No
unused spare reaches a compared point, so the proofs exclude the spares as
unobservable logic and match no register of the reference to them. How
each check treats the unused spares is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Unused spares
   * - equiv, rtl and the project's equivalence proofs
     - Excluded as unobservable, as stated above
   * - structure
     - Tied inputs and unloaded outputs. The sign-off command's notes say
       that tied spares need no entry, gates marked dont_touch and flops
       left free alike. On revision A's first layout with spares (run r22)
       structure passed its 6 items with no allow entry.
   * - crossings
     - No crossing, since every spare input is constant
   * - slack, constrained
     - No functional path. The tied D pin of an unused flop carries the
       tie cell's constant, which the timer takes as a constant pin,
       neither an unconstrained endpoint nor a timed path: on run r22 the
       layout's own unconstrained-endpoint check after placement, slack
       (42 items) and constrained (19 items) passed with no case analysis
       on those pins. The shift path from a spare flop to the next scan
       input is timed and repaired like every other link of a chain.
   * - gatesim
     - Spare flops start at random like the others, and no compared output
       depends on them
   * - power, ir
     - Counted, with the leakage of every spare and the clock pins of the
       spare flops
   * - Scan shift simulation
     - The spare flops shift like every other flop of their chain, and the
       chain lengths include them
   * - Four-state reset and sync simulations
     - The spare flops start unknown and load 0 at their first clock edge.
       They drive no control output.
   * - Floorplan and scan check
     - The chains, spare flops included, keep to the length and the single
       domain of section 13.8
   * - Exception check
     - No spare flop lies on a path between clocks (section 14.5), and
       none heads a chain
   * - frozen
     - Not in revision A's configuration. In revision B every spare is a
       cell of the start database and keeps its place.

14.8 Cost
---------

The cells and the area of section 14.2 are estimates. What the spares
cost on the layout of revision A is given in the following table, against
layout J of release 1.2.1 (run r21). The figures of both columns come
from the sign-off command and the project's clock check on the final
layout (run r22 for the spares).

=================================== ============= ==============
Figure                              Release 1.2.1 With spares
=================================== ============= ==============
Spare cells, spare area             0             238, 21.9 um2
Cell area read by sign-off, um2     11,833.8      11,778.6
Power at the workload (TT), mW      61.92         61.53
Setup slack at SS, ps               +2.42         +3.38
Hold slack at SS, ps                +2.21         +3.01
clk_core insertion at SS, ps        344.0         331.9
clk_core skew at SS, ps             68.6          72.5
Skew between clocks at crossings    62.8          66.4
Longest scan chain, flops           1,054 (r18)   1,057
=================================== ============= ==============

The setup and hold slacks at SS are those of the sync_in capture, whose
window they bound: 4.6 ps wide on layout J and 6.4 ps with the spares.
The layout with spares is a new run of every stage from global placement
on, so its repair and tree differ from layout J's, and the cell area, the
power and the tree figures move by more than the spares alone account
for; the differences in the table are not the spares' cost alone.

15 Revision B (hunan_pce8_b)
============================

hunan_pce8_b is revision B of hunan_pce8. It changes one rule of the
function, the uncorrectable-error flag tuser[6] of the FFT outputs, and is
made by a scripted, metal-only ECO on the routed database of revision A.
Every target of this specification applies to it unchanged, with the
limits and goals of hunan_pce8. Its pins, outline, placement, base layers
and clock trees are those of revision A.

15.1 Rule
---------

In revision A, tuser[6] of a beat is 1 when a sample of that beat had an
uncorrectable error (the hunan_pce interface document, section 5). In
revision B, tuser[6] of a beat is 1 when a sample of that beat, or of any
earlier beat of the same group symbol, had an uncorrectable error. With
u(k) the flag of beat k of a group symbol as revision A gives it, beat b
of the group symbol carries::

    tuser[6] = u(0) OR u(1) OR ... OR u(b)

tuser[6] of the last beat (tlast at 1) is therefore 0 exactly when the
whole group symbol is free of uncorrectable errors, and a consumer can
drop a group symbol from its last beat alone. Every other tag bit, the
data, the order of the beats and their timing at the ports are those of
revision A.

A reset cuts off the group symbols in progress without their last beat
(the hunan_pce interface document, section 7.2), and the output then goes
on with a new group symbol. A beat with tuser[7] at 1 that arrives before
the tlast of the group symbol in progress therefore ends that group symbol
incomplete, and the consumer must drop the beats that it has of it,
whatever their flags. Otherwise it would take the cut beats and the new
group symbol as one, whose last beat carries the flag of the new group
symbol alone. The first group symbol after a reset starts clean, because a
first beat carries only its own flag (section 15.2).

The hunan_pce interface document gives both rules in its section 5: the
tag table gives revision A's, and the paragraph that follows it gives this
section's, with the drop of an incomplete group symbol.

15.2 Where the rule sits
------------------------

The flags of a beat are ORed over its four samples into entry_flags of the
lane's output queue on clk_core, and the output port takes the entries in
order (section 6.7). The output port's beat register loads an entry only
when ``load`` is 1, once for each beat, and holds it while mN_axis_tready
is 0. The rule therefore sits at the load of that register, on clk_d4,
where a stall can neither lose nor repeat the flag of a beat.

After each load the tuser[6] register holds the OR of the flags of the
group symbol's beats up to the one just loaded, which is the sticky state
that the rule needs, so the register itself is the sticky bit. At a load
it takes the entry's flag (entry bit 134) if the beat is the first of its
group symbol (entry bit 135, which loads tuser[7]), and otherwise the OR
of that flag and its own value. d4_rst clears it as before. Between two
group symbols it holds the value of the last beat, which the next load
drops, because every group symbol begins with a first beat. The next state
of tuser[6] in each case is given in the following table, with f the flag
of the loaded entry.

===================== ============== ===================
Case                  Revision A     Revision B
===================== ============== ===================
d4_rst                0              0
Load of a first beat  f              f
Load of a later beat  f              f OR tuser[6]
No load               tuser[6]       tuser[6]
===================== ============== ===================

Revision B therefore adds no register. A separate sticky register would
hold the same value as tuser[6] at every edge, would be one more capture
register of the clk_core to clk_d4 exception of section 12.1, and would
take a spare flop for each lane. The RTL of revision B keeps the state in
tuser[6] for these reasons. The lane is not a place for the rule, because
there a beat's flag is built over four store cycles in one of four
entries, and the rule would need a clk_core register and a changed flag
input in every entry.

15.3 Patch
----------

The patch is derived from the RTL. Revision B's RTL is synthesized and its
netlist is compared with that of revision A. The registers whose next
state differs are tuser[6] of the four output ports, so the patch holds
one cone for each lane. Each new cone is written over nets that the routed
netlist of revision A already has: n6 and n7, the outputs of the
next-state logic of tuser[6] and tuser[7] of revision A, the value of
tuser[6] itself and d4_rst::

    next tuser[6] = n6 OR (tuser[6] AND NOT n7 AND NOT d4_rst)

n7 is 1 at the load of a first beat and 0 at the load of a later beat and
in reset. The added term is therefore tuser[6] at the load of a later beat
and 0 at the load of a first beat or in reset, and without a load it adds
at most tuser[6] to itself, which gives the table of section 15.2. The
cells of the patch for each lane are given in the following table.

========= ==================== =====================================================
Cell      Pin                  Net
========= ==================== =====================================================
NOR2xp33  A                    n7
NOR2xp33  B                    d4_rst
NOR2xp33  Y                    A new net to A1 of the AO22x1
AO22x1    A1                   The NOR2xp33's output
AO22x1    A2                   tuser[6], on the nearest inner net behind an odd number of inversions of QN
AO22x1    B1                   n6, which no longer reaches the register
AO22x1    B2                   n6 as well, so that B1 AND B2 is n6
AO22x1    Y                    A new net to the pin that n6 drove
========= ==================== =====================================================

The tuser[6] register has only QN, and an inverter behind it drives the
register's value to the output port's hold mux. The AO22x1 takes tuser[6]
from the nearest net behind an odd number of inversions of QN that
reaches no port, since an output that is read inside is driven by a buffer
of its own (section 13.10). Where every such net reaches a port, an INVx1
of the cluster gives the value from the nearest inner net of QN's
polarity. d4_rst comes from the resets in the west column, and the NOR2xp33
takes the nearest net of the true polarity of its tree; where none lies
within 20 um of the NOR2xp33 and an inverted one does, an INVx1 of the
cluster restores it from that one. A lane therefore takes up to two spare
inverters, which its cluster holds. Where repair has put a buffer between
the next-state logic and the D pin, as on three of the four lanes of
revision A in run r22, the AO22x1 drives that buffer rather than D, so
that its hold padding stays in the path.

The connections that the patch made on revision A's layout of run r22
are given in the following table. Lane 1 took a spare inverter for
d4_rst, and no lane needed one for tuser[6].

====== ================ ============================ ========================
Lane   tuser[6] into A2 d4_rst into the NOR2xp33     AO22x1 drives
====== ================ ============================ ========================
0      port_read_129    net1706                      hold buffer hold10058
1      net3938          spare inverter from net4735  hold buffer hold10053
2      net3956          net1699                      hold buffer hold10067
3      port_read_520    net1700                      D of tuser[6]
====== ================ ============================ ========================

The patch names no net and no repair cell, because a rebuild of revision A
can rename both, and the four lanes already differ in the cells around
tuser[6]. It finds each net from the pins of cells whose names are fixed.
It takes n6 and n7 from the D pins of tuser[6] and tuser[7], back through
any buffers to the next-state logic, tuser[6] from its QN pin through the
buffers and inverters behind it, d4_rst from the QN pin of
``u_resets.d4_rst`` through its buffer tree to the nearest net of the
polarity that the NOR2xp33 needs, and the spares by their names (section
14.6). It counts the inversions on each walk, and fails when it finds no
net of the polarity that it needs. The patch is committed in eco/ as these queries and the
connections that they make, with the sha256 of the database of revision A
from which it was derived, and a script applies it to a copy of that
database. The equiv check proves the ECO's netlist equal to revision B's
synthesized netlist, and the rtl check proves it against revision B's RTL.

The patch adds the AO22x1 to every path into tuser[6], and the NOR2xp33
as well to the paths through n7 and d4_rst. These paths are given in the
following table with the timing that applies to them.

=========================================== ==================== ==========================================
From                                        Clock                Timing
=========================================== ==================== ==========================================
entry_flags, entry_first, oq_wptr           clk_core to clk_d4   Multicycle of section 4.3, 3 core cycles
d4_rst, d4_port_en                          clk_core to clk_d4   Multicycle of section 4.3, 3 core cycles
mN_axis_tready, through load                Input on clk_d4      Block share of 1,880 ps (section 8.5)
tuser[6], tvalid, oq_rptr                   clk_d4               Single cycle
=========================================== ==================== ==========================================

The load that the AO22x1 adds to the inverter behind tuser[6] also slows
the path from tuser[6] to mN_axis_tuser[6] wherever that inverter drives
the port's buffer, against the block share of 2,280 ps. Every path keeps
at least the gates that it had, so hold at FF loses nothing, and the new
path from tuser[6] through A2 starts and ends at the same register. The
paths between clocks run between
registers that section 12 already names, so its tables stay as they are.
The setup arcs of mN_axis_tready and the output arcs of mN_axis_tuser[6]
are part of the timing models (section 13.10), so both change with the
patch and are checked for revision B (section 15.8).

15.4 Spares used
----------------

The patch takes its cells from the output port's cluster of its lane in
the east column. The spares that it uses are given in the following
table, against the cluster of section 14.2.

========== ============ ============== =================
Kind       In a cluster Used in a lane Left in a cluster
========== ============ ============== =================
NAND2xp5   1            0              1
NOR2xp33   1            1              0
AO22x1     1            1              0
INVx1      2            0 to 2         0 to 2
BUFx2      1            0              1
TIEHIx1    1            0              1
========== ============ ============== =================

The patch moves its cells' inputs off the TIELOx1 and takes no input from
the TIEHIx1 (section 14.4). The inverter behind the tuser[6] register is
a cell of the netlist, not a spare, so a lane uses a spare inverter only
where no inner net or no near net of d4_rst has the polarity that it
needs. Over the four lanes revision B uses at most 16 spare gates; on
run r22 it used 9 (four NOR2xp33, four AO22x1 and one INVx1). The output
port clusters hold no flop, and revision B needs none.

15.5 Masks
----------

The ECO adds, removes, resizes and moves no cell, so the base layers of
revision B, with the cells and the fill in the same places, are those of
revision A. Only the wires and vias of the changed nets differ. The nets
of the patch stay near each output port's cluster in the east column, and
are routed on M2 and M3 alone. The router reaches the cell pins on M1
through V1, whose M1 enclosure lies on the M1 mask, so M1 changes with
every new or removed pin access. The masks of revision B against revision
A are given in the following table, as the frozen check read them on the
layout of run r22.

============================================ ==================================
Layers                                       Revision B against revision A
============================================ ==================================
Base layers (wells, implants, Active, Gate,  Unchanged
V0)
M1, V1, M2, V2, M3                           Changed by the routes of the patch
V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8,  Unchanged
M9, V9
============================================ ==================================

Five of the 18 metal and via masks from M1 to V9 change. The ECO's first
routes, on M2 to M5, changed M1 to M5 (nine masks); on M2 to M4, seven;
and on M2 and M3, with every rerouted net kept to those layers, five
(run r22). A net that loses a pin is routed again whole, so the patch
takes only such nets with no wires on V3 or above, and a net that gains a
pin keeps its wires and gets a branch on M2 and M3, whatever layers its
old wires use. The [frozen] table of hunan_pce8_b's sign-off configuration
starts from revision A's final DEF, keeps ports, pins, pin_order,
outline, placement, base_layers and clock_tree, and lists V3 to V9 and M4
to M9 as layers that the change must not touch. cells_added and
cells_moved must be 0.

15.6 ECO stage
--------------

The ECO is a scripted part of hunan_pce8_b's build (``flow/eco_b.mk``). It
starts from the final DEF of revision A as hunan_pce8's build makes it,
and stops when the sha256 of that DEF differs from the one that eco/
records beside the patch (section 15.3). Its steps are the following.

1. The derivation compares revision A's and revision B's synthesized
   netlists register by register, and fails unless they differ at the
   registers that the patch names, and only there.
2. The patch is applied to a copy of revision A's layout. The stage
   fails if a cell was added, removed, resized, moved or turned. Each
   changed net is listed as new, rerouted (it lost a pin, and loses its
   wires) or extended (it only gained pins, and keeps its wires).
3. In a scratch copy, every net that is not routed is taken out, and its
   wires and vias, and the port pins, stand as obstructions. The new and
   rerouted nets are routed there, and each extended net gets a branch
   net from its new pins to its nearest old pin. The router keeps clear
   of every old wire, including the extended net's own, so a branch is
   legal beside them.
4. The routed nets' entries, and each branch's wiring added to its net,
   are spliced into the patched DEF (``scripts/splice_routes.py``); every
   other net keeps its wires as revision A has them.
5. The router checks the spliced DEF. A net of revision A that a marker
   names is routed again in the next pass if its wires lie on M1 to M3
   alone and it reaches no clock pin; otherwise the branch of the marker
   starts from the next nearest old pin. The stage runs up to four
   passes, and fails if markers remain or a pass finds nothing to change.
   On run r22 the first pass left 10 markers, whose three branches moved
   to other pins, and the second left none.
6. The final stage and the GDS merge of every build run on the result.

The other nets, the clock nets among them, are held as they are, because
the router otherwise also moves neighbouring wires and the clock trunks,
and the sync_in window of section 13.5, a few ps wide at SS, leaves no
room for a moved clock wire. The views and the sign-off of hunan_pce8_b
are made from the ECO's layout.

A timing fix after the ECO is metal-only as well. It may reconnect spares,
use a spare BUFx2 or INVx1 near the path or reroute a net. It may not add,
resize or move a cell, nor change a cell's flavour, which is set by the
implant masks. The flavours that revision A's ECO stage chose, for the
sync_in capture of section 13.5 and for the last hold misses, are
therefore taken from revision A, and revision B does not repeat that
stage.

15.7 Builds
-----------

hunan_pce8_b has its own design file (``design_hunan_pce8_b.json``), which
defines PCE_NUM_BEAMS as 8 like that of hunan_pce8, its own sign-off
configuration (``signoff/hunan_pce8_b.toml``, which includes the limits of
hunan_pce8) and its own build folder (``build/hunan_pce8_b``). The hand-off
views of revision B are named hunan_pce8_b and hold the module hunan_pce.
The two revisions have the same pins and abstract, since the ECO changes
no pin and no cell: on run r22 the LEF of hunan_pce8_b held the same 1,759
pin blocks, shapes and obstructions as that of hunan_pce8, with the VDD
and VSS blocks earlier in the file.

The committed RTL is that of revision A, and the testbench and reference
model are the locked ones. Revision B's changes to them stand in eco/ as
unified-diff patches, which are given in the following table.

======================== ======================= ==============================================
Patch                    Applies to              Change
======================== ======================= ==============================================
``eco/rtl.patch``        rtl/pce_output_port.sv  The rule of section 15.2 at the load of tuser
``eco/model.patch``      model/pce_model_pkg.sv  Expected tuser[6] held to the last beat
``eco/testbench.patch``  tb/hunan_pce_tb.sv      The runs and case counts of the held flag
======================== ======================= ==============================================

make copies the RTL files, the testbench and the model to
build/hunan_pce8_b/source and applies the patches there with ``patch -p1
--fuzz=0`` (``make eco-sources DESIGN=hunan_pce8_b``). The design file
names the files of the copy, so synthesis, the equivalence jobs, the
derivation of section 15.6 and the sign-off command all read revision B's
sources from it. The copy keeps the file, module and package names of the
originals, so the bench top of revision B is hunan_pce_tb as well. The
copy is stamped by content and made again when a source file, a patch or
the rule changes. A reject, fuzz or an offset fails it, because a hunk
that does not land where it was written means that revision A's text
moved under the patch. A patch is remade by ``diff -u`` between the
original and an edited copy, with the a/ and b/ prefixes that ``patch
-p1`` strips. make's targets that read the copy (synthesis, the
equivalence jobs, bench, ci-function and signoff-design) make it first.
Note that a sign-off run started by hand needs ``make eco-sources
DESIGN=hunan_pce8_b`` before it.

Revision A's RTL holds nothing of revision B, so hunan_pce and hunan_pce8
build revision A's function, and make rebuilds revision A's databases as
before. The patch of section 15.3 that rewires the spares works on
revision A's database and stands in eco/ beside the source patches. The
release run of revision B shows that revision A is unchanged by comparing
the sha256 of its synthesized netlists, and of hunan_pce's final DEF, with
those of their releases (section 15.8).

15.8 Checks
-----------

Revision B is signed off on its own configuration with the limits of
hunan_pce8. Like that of hunan_pce8, the configuration names no corner of
its own, so sign-off takes the kit's three and times both modes at SS, TT
and FF. The targets of section 8.1 name SS for setup and SS and FF for
hold, and sign-off checks setup and hold at all three corners. The checks
that bear on the change of revision B are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What it covers in revision B
   * - frozen
     - Revision A's final database as the start, with the items, layers
       and figures of section 15.5
   * - equiv, rtl
     - The ECO's netlist against revision B's synthesized netlist and
       against revision B's RTL (section 15.3)
   * - bench
     - The revision B testbench on the RTL and the netlists. Its checks
       differ from those of revision A's testbench only in the expected
       tuser[6], and its new runs ue_early, ue_late and ue_successive run
       inside the ecc run with +sticky. ue_successive resets the block while a flagged group
       symbol runs, and checks that the first group symbol after the reset
       starts clean (section 15.1).
   * - timing
     - Setup and hold in both modes at SS, TT and FF, on the paths of
       section 15.3, the path from mN_axis_tready through load among them
   * - Port budgets
     - The port budget report of mN_axis_tready, whose paths reach
       tuser[6] through load, and of the mN_axis_tuser outputs (section
       8.5)
   * - Timing models
     - The views of hunan_pce8_b written and read back as those of
       hunan_pce8 are (the hunan_pce integration notes, section 11.5),
       since the patch changes the arcs of mN_axis_tready and
       mN_axis_tuser[6]
   * - Exception check
     - No register is added on a path between clocks, and the registers
       that the patch feeds are named in section 12.1
   * - ECO stage
     - The sha256 of revision A's database against the one recorded in
       eco/ (section 15.6)
   * - Release run
     - The sha256 of revision A's synthesized netlists of hunan_pce and
       hunan_pce8, and of hunan_pce's final DEF, against those of their
       releases (section 15.7)
