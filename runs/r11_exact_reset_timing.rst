.. ==========================================================================
.. r11_exact_reset_timing.rst    Mutant survivors and exact reset timing
.. ==========================================================================

===================================
r11 Exact reset timing at the ports
===================================

After run r06, four survivors of the default mutant draw were left: 2, 5, 14
and 106. Each one moves timing that the RTL fixes to the cycle, but only
inside bounds that the interface document gave (s_axis_tready falls within
8 cycles, mN_axis_tvalid within 12, and s_axis_tready rises within 48
cycles of the release). Every survivor was judged as the block owner would:
where integration could count the cycles, the exact figure now replaces
the bound. Where the freedom is deliberate, or nothing shows at a port, the
survivor stays on the list with its reason.

Decisions
=========

The following table gives the decision for each survivor.

========== ============================================ ===================================================
Mutant     Change                                       Decision
========== ============================================ ===================================================
5          Core reset synchronizer, stage 1 never set   Exact. The release latency is fixed, and a top-level model or a reset sequencer can count on when the source may start.
14         d4_port_en loaded in every cycle             Exact. The FFT's controller sees a group symbol cut off, so it must know the last edge that can still carry a beat.
2          Lane 3 sets rd_en a cycle late at a start    Bound kept. The restart gap is not a port figure, see below.
106        Lane pipeline valid bits not reset           Stays. No port shows it under any input, see below.
========== ============================================ ===================================================

The exact figures were derived from the RTL and then held by the bench in
every run. An input that falls is sampled at edge R, the first clk_core edge
for rst_core_n and rst_d4_n or the first clk_d2 edge for rst_d2_n. From R,
request is set one edge later, and d2_port_en and d4_port_en take it at the
end of the next even cycle and the next phase-0 cycle. So s_axis_tready is
0 from the second clk_d2 edge after R, and mN_axis_tvalid from the second
clk_d4 edge after R, which is 3 or 4 and 5 to 8 clk_core cycles after R. On
release, the two synchronizer stages of the input's own clock, the
exchange into clk_core and a wait of 28 quiet cycles (ENABLE_CYCLES) put the
rise of s_axis_tready on the 17th, 18th or 19th clk_d2 edge after the first
clk_d2 (rst_core_n, rst_d2_n) or clk_d4 (rst_d4_n) edge that samples the
input high. The latest edge applies. s_axis_tready is stated exactly on the
same basis, although no mutant of the draw moved its fall. The interface
document, section 7.2, now holds both tables. Before the cut the outputs run
as usual, so a waiting beat must stay valid and unchanged up to the second
clk_d4 edge. That rule is what catches mutant 14, whose tvalid falls four
cycles early when the reset falls in two of the four phases.

Mutant 2 adds one cycle to the restart gap of lane 3 (1 to 2 cycles, against
the specification's budget of 10 in section 6.6). The gap is a budget of
the throughput derivation (specification, sections 9.2 and 9.4), not a
latency at a port. At the outputs, the spacing of beats and of group
symbols also depends on the buffer writes, which take a buffer before its
reads, on the grants and on the other lanes. An exact port figure would need
internal conditions (the next group symbol granted and its start phase
ready, no write to the buffer), which no integrator can see. Integration
relies on the handshake and on the throughput figure, which the workload run
measures (bench_symbol_period_cycles 7,438 against 8,900, unchanged). The
interface document, section 5, now states that the spacing is not fixed and
that the FFT must take beats by the handshake alone.

Mutant 106 changes nothing at any port. rd_en is cleared at the first edge
of core_rst, so the six stage_valid bits empty within six more cycles. The
reset sequencer holds core_rst for at least 16 cycles whatever the inputs,
because it releases it only after 16 quiet cycles. filled and store_lane
are reset with priority over the stale stores, and oq_wptr is published as
0. No test at the ports can tell this mutant from the design. The
sign-off's proof starts from zeros and stops after about a minute, so it
stays a survivor.

Bench changes
=============

The bench follows the reset inputs on their own sampling edges and counts
the edges of the port's clock from edge R and from each release. It reports
a miss as a $error with a BENCH FAIL line. In the resets and resetmin runs,
the FFT holds tready low from each reset fall to the cut, so every output
with data waits with a beat. A run fails if some reset or release was not
timed, or if one of these runs held no beat into a cut. Each run prints the
counts, for example (resetmin, seed 1)::

  16 reset cuts and 17 releases checked to the edge, 24 waiting beats held up to a cut

Each new check was seen to fail on a scratch copy of the RTL with the figure
changed, and on the two mutants of the draw. The lines below are the first
error of each run, from the resets run::

  ENABLE_CYCLES 26      s_axis_tready rose on clk_d2 edge 39, expected on edge 40 ...
  ENABLE_CYCLES 30      s_axis_tready did not rise on clk_d2 edge 40, expected from the releases ...
  d2_port_en late       s_axis_tready is 1 after clk_d2 edge 2 after edge R of a reset (cycle 2926), expected 0 from the second
  d4_port_en late       m0_axis_tvalid is 1 after clk_d4 edge 2 after edge R of a reset (cycle 2926), expected 0 from the second
  ready set in reset    s_axis_tready is not 0 while a reset is asserted
  tvalid set in reset   m0_axis_tvalid rose while the engine is in reset
  tdata moved at R      output 0 changed a waiting beat on clk_d4 edge 1 after edge R of a reset (cycle 2926)
  mutant 5              s_axis_tready rose on clk_d2 edge 1506, expected on edge 1507 from the releases at clk_d2 edges 1490, 20 and 21 ...
  mutant 14             m0_axis_tvalid fell on clk_d4 edge 1 after edge R of a reset (cycle 2926), expected to hold its beat until the second

Scratch copies of the bench set off the three bookkeeping checks (a reset
outside an episode, a run without a held beat, and an untimed release
counted as timed). A copy of the RTL with d4_port_en loaded in every cycle
trips the RTL's own crossing assertion first, so that case is shown by
mutant 14 alone, which runs without assertions.

Results
=======

``signoff run signoff/hunan_pce.toml --only design,bench,coverage,mutants``
gave the following lines::

  PASS  bench        16 of 16 items passed, 60 s
  PASS  coverage     3 of 3 items passed, 75 s
        pass lines: 100 % (at least 90), 761 of 761 covered
        pass branches: 100 % (at least 90), 445 of 445 covered
  PASS  mutants      2 of 2 items passed, 179 s
        pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
        pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The mutant scores before and after are given in the following table.

============ ========= =========
Draw         r06       After
============ ========= =========
All modules  27 of 30  29 of 30
Control      19 of 20  19 of 20
============ ========= =========

Mutants 5 and 14 are now caught by the resets run. The survivors are 2 and
106. The twelve runs take 9.5 s of simulation together (6.7 s before), and
the throughput figure is unchanged at 7,438 cycles.

Not checked
===========

The sign-off's gate-level runs were not part of this run. The resets,
resetmin, random (seed 3), early and wrap runs were repeated by hand in
Verilator on the synthesized netlist of build/synth, from all ones and from
three random starts, and all passed. The routed netlist was not simulated.
The figures hold only while the dividers run in phase with no restart in
between. A release before the first sync pulse keeps the bench's bound of
100 cycles from the pulse. The seeds 2 and 3 draws were not run again.
