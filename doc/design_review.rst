.. ==========================================================================
.. design_review.rst    Faults found in the design plan and their resolution
.. ==========================================================================

=========================
hunan_pce design review
=========================

1 Findings
==========

The design plan, now the hunan_pce specification, was checked before any
RTL was written by working concrete cases through it and recomputing its
budgets. Each fault that a case could show is listed in the following
table with its resolution and the testbench run or flow run that covers
it. R1 to R10 were found in the first plan, and S1 to S3 in the plan that
carried their fixes. S4 was found at the first synthesis at full size, S5
at the first placement, and S6 to S8 in the first runs of the routed
block.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - R1
     - The context sets swapped at the slot-start beat. Symbol 13 of a
       group at offset 512 spans 584 samples before the next slot start to
       439 after it and is read thousands of cycles later, so it used the
       next slot's frequency word and phase, and its phase write-back
       overwrote them.
     - high
     - Each symbol-start record keeps the set that was active at its beat,
       and the lane reads that set. Lanes never write the context. The
       shadow set may be written from the symbol-start beat of symbol 3,
       and an earlier write has a stated outcome.
     - slots, early
   * - R2
     - The NCO stepped every cycle and wrote its phase back after 1,024
       samples. Write-priority and FFT stalls advanced it with no sample,
       and the next window starts 1,096 or 1,160 samples later, so the
       phase lagged by 72 or 136 steps per symbol (27 degrees by symbol 13
       at 10 kHz).
     - high
     - The NCO steps only on samples that the lane takes. The start phase
       is the slot phase plus the frequency word times the distance from
       the slot reference, computed at grant.
     - stall, slots, longcp
   * - R3
     - One window tracker per group. At offset 512 the window of symbol n
       ends 439 samples after the start beat of symbol n+1, and at full
       load three starts of a beam are live, so the second start was lost
       or the input stalled for good.
     - high
     - Four symbol-start records per beam and a pointer per beam and group
       to its oldest unstarted record. A record is freed once every
       enabled group of it has started.
     - workload, longcp
   * - R4
     - sync_in arrives 900 ps into a 1 ns clk_core cycle and was captured
       by the divider flops, which are clocked near the root of the tree.
       Slack was about -250 ps.
     - high
     - One capture flop at the west edge, clocked 0 to 40 ps after the
       clk_core mean, drives the restart. The divider flops are
       clock-generation sinks outside the skew target, and the crossing
       enables come from a leaf-clocked phase register.
     - Placed and routed timing at SS and FF, with the capture flop's clock
       arrival
   * - R5
     - A reset synchronizer's second stage was a scan flop, which has no
       clear in ASAP7. rst_d2_n fell in a burst and s_axis_tready stayed 1
       for two more clk_d2 edges, so beats were accepted in reset and lost.
     - medium
     - Both synchronizer stages are DFFASRHQNx1 cells outside the chains.
       The port enables fall before the logic behind them is reset (S2).
     - resets, resetmin
   * - R6
     - Four-state netlist simulation with the resets released before the
       first sync. The dividers have no reset, so clk_d2 and clk_d4 stayed
       unknown, and s_axis_tready and mN_axis_tvalid were unknown after
       reset. A restart that depends on the divider state stays unknown
       too.
     - medium
     - The restart loads a constant at edge E4, so the dividers reach a
       known phase from any state. The divided domains stay in reset until
       their own clocks run (S1).
     - Four-state netlist simulation for both orders of reset and sync,
       divided-clock netlist simulation
   * - R7
     - The context macro is not initialised. A symbol start before the
       first slot start read unknown enables, so grants and mN_axis_tvalid
       were unknown.
     - medium
     - The group enables of both sets are flops cleared by the reset.
     - Four-state netlist simulation with a symbol-start beat before any
       slot start, resets
   * - R8
     - Every offset of a slot falls from 512 to 0 at the real-time rate.
       The backlog of the old slot leaves about 180 cycles over 11 group
       symbols per lane, so a lane restart gap above 16 cycles makes the
       guard hold the writer and stalls the input.
     - medium
     - The restart gap is at most 10 cycles, because the grant, context
       read and start phase of the next group symbol overlap the current
       one.
     - realtime
   * - R9
     - NUM_BEAMS was to be chosen after the outline was fixed from the same
       synthesis. Seven beams on an outline derived at eight give 46.7%
       utilization instead of 52%. The unit estimates summed to 45,900
       instances, not the stated 48,000.
     - medium
     - NUM_BEAMS is settled at the first synthesis, and the outline is then
       derived from the netlist at that value. The first synthesis settled
       NUM_BEAMS at 7. The planned size is no longer the estimate of 48,400
       instances but the count of the final synthesis, 58,623 standard
       cells and eight macros before scan (run r08). The inverters behind
       the QN-only flops and the scheduler make most of the difference (the
       hunan_pce specification, section 10.1).
     - Synthesis cell counts at 7 and 8 beams (59,119 and 62,419 before
       scan), cells per unit of the final synthesis, utilization check of
       the placed design
   * - R10
     - The macros have a typical view only. A view 1.4 times slower at SS
       makes the buffer read about 530 ps before derating, and write hold
       at FF needed about 80 ps of padding on each of the 416 macro inputs,
       about 2,900 instances outside the estimate.
     - medium
     - Budgets use the 10% derate of the macros and keep room for the
       slower view. The buffer macros are clocked about 50 ps early, which
       cuts the padding to 55 ps. The routed netlist of run r08 holds
       6,884 hold buffers in all, which the planned size of the final
       synthesis does not count (the hunan_pce specification, section
       10.1).
     - Placed and routed timing at SS and FF on the queue-to-macro and
       macro-to-lane paths, with the count of hold buffers
   * - S1
     - A sync pulse before or during core reset cleared the planned
       sync-seen flag in the next reset cycle, so the divided-domain resets
       were never released. A core reset alone, long after the only sync,
       did the same.
     - high
     - There is no sync-seen flag. The divided-domain reset synchronizers
       run on their own divided clocks and stay in reset until those clocks
       run. Any reset input resets the whole engine, and sync acts the same
       during reset.
     - resets, resetmin, divider test for both orders of reset and sync,
       four-state netlist simulation
   * - S2
     - The asynchronous assertion of a reset reached synchronous-reset
       flops and live handshakes. s_axis_tready could fall inside the
       source's setup window, and a pointer could be partly reset.
     - high
     - Assertion is synchronized too. The port enables fall from registers
       on the port's clock, and the logic is reset at least one port cycle
       later (the hunan_pce specification, section 5).
     - resets, resetmin (s_axis_tready falls on a clk_d2 edge, no beat is
       accepted in reset), clock-domain crossing check
   * - S3
     - The slot start had two readings as the phase reference, the first
       sample of the cyclic prefix or sample 0 of the symbol-start beat of
       symbol 0, and it was open whether symbol 0 used the old or the new
       set.
     - medium
     - The slot-start flag is on the symbol-start beat of symbol 0. Phase
       and distance count from sample 0 of that beat, and the sets swap
       before that beat's record is written (the hunan_pce interface
       document, sections 3.2 and 4.2).
     - slots
   * - S4
     - The plan's 16 chains of at most 900 flops hold at most 14,400
       flops, but the design has about 15,100 scan flops at 7 beams (16,270
       at 8). Every chain holds one clock domain, so the clk_core and
       clk_d2 domains need 17 to 18 chains at 900 flops.
     - medium
     - The limit is raised to 1,100 flops per chain, so a load takes 11 us
       at 100 MHz. More chains would need more scan ports and change the
       fixed port list.
     - Floorplan and scan check in CI, scan shift simulation
   * - S5
     - At placement the planned floorplan cost slack. Fences that held the
       write queues in the channels between macros pushed the repair
       buffers out and cost 58 ps. Lanes forced into the central column
       cost 196 ps. M8 straps over the cells blocked the via stacks from
       the rails to M9, and the grid generator could not place them.
     - low
     - The write queues are not fenced and sit in the north strip next to
       their macros' pins, and the channels stay free for routing and hold
       buffers. The lanes sit in the south strip beside the read-data pins.
       M8 straps run over the macros only (the hunan_pce specification,
       sections 10.2 and 10.5).
     - Floorplan check in CI, placed timing at SS, power grid check of the
       flow
   * - S6
     - The divided clocks pass the divider flop, a clock buffer and a
       second mux, about 100 ps more than the core tree at SS. With trees of
       one flavour the write-queue entries (clk_d2, 386 ps) met the core
       registers that read them (263 ps) with 123 ps of skew, against 80
       (run r07).
       A delay at the core root would close the gap but narrows the sync_in
       window (S7).
     - high
     - The buffers, inverters and clock gates of both divided trees are
       SLVT, and the clock gates are ICGx5 (the hunan_pce specification,
       section 10.6).
     - Clock script at SS, TT and FF on the routed layout, in make signoff
   * - S7
     - The sync_in window at SS is about 8 ps wide, because the timer gives
       no credit for the tree that the reference register shares with the
       capture flop, so 5% on-chip variation on both clock paths comes off
       it. Timed with all corners loaded, the flow picked another reference
       register than sign-off, and the flavours that it chose for the two
       sync buffers missed setup by 2.7 ps at sign-off (run r08, first
       run).
     - high
     - The flavours of the sync_in port buffer and the capture clock's
       buffer are chosen from each corner and mode timed in a session of
       its own, on the routed DEF extracted by OpenROAD, as sign-off times
       them. In shift mode, scan_clk is delayed
       into the divided trees until they are level with the core tree or
       one stage behind it, so that the shift mean does not take hold
       slack from the window (the hunan_pce specification, section 8.5).
     - Setup and hold from sync_in in the whole sign-off
   * - S8
     - The grid's via stacks broke the deck. The M6 pads of the macro
       grids' M5-to-M8 stacks were 1.5 um tall (M6.W.2), the end cuts of
       their M7-to-M8 vias had no M7 around them (V7.M7.EN.1), and a macro
       grid's M8 strap covered rail stacks beyond its halo (V8.W.1,
       V8.S.1-2, M8.L.1).
     - medium
     - The macro stacks have at most six rows of cuts, and rail stacks under
       a macro grid's M8 straps are removed (the hunan_pce specification,
       section 10.5).
     - DRC in the whole sign-off

2 Clock gates of release 1.1
============================

The planned change that adds clock gates to register banks (the hunan_pce
specification, section 4.4) was checked before its RTL was written by
working cases through the plan, with only the requirements, the
specification and the plan to hand. The plan that was checked still held
the output port beat registers, the context's macro word, the input port's
beat register, the scheduler's trackers and the pick, grant and NCO product
registers as banks. Each finding is listed in the following table with
its resolution and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - G1
     - The context's macro word bank (ram_word, ram_enable) was gated by
       capture, which is cfg_valid (clk_d2) with core_phase odd. Its gate's
       enable pin would be an endpoint of the clk_d2 to clk_core multicycle
       path that the register table did not name.
     - medium
     - The bank is not gated (59 flops, about 0.07 mW). The d2_rst term of
       the input port's mask gates is the one enable from another clock,
       and the exception check lists those gate pins.
     - Exception check on the routed layout
   * - G2
     - The output port bank's enable, load, is 1 in most clk_d4 cycles of
       the sustained workload, and clk_d4 flops draw a quarter of a core
       flop's clock power, so its four gates would save about 0.03 mW.
     - medium
     - The output ports are not gated.
     - Enable duty table of run r15
   * - G3
     - With tdata loading in reset, a reset in mid-traffic with an empty
       output queue let tdata sample an entry at the core edge that writes
       it, and the new clk_core to clk_d4 hold multiplier left that path
       untimed.
     - medium
     - The output ports keep their enables, so tdata, tuser and tlast load
       only with load, which selects a published entry. An entry written
       at the coinciding edge is neither published nor selected, so the
       multiplier holds (section 4.3).
     - wptr_phase, open_unpublished and fill_unpublished in the testbench
       runs; exception check
   * - G4
     - The sources of the clk_core to divided clock paths might reset in
       the wrong phase. core_rst clears freed_pointer in any cycle, so at a
       clk_d2 edge too.
     - medium
     - d2_rst, d2_port_en, d4_rst, d4_port_en and oq_wptr load only in
       their phase, reset included. A freed pointer cleared at a clk_d2
       edge is cleared only while d2_rst is 1, since both are loaded from
       the same reset request at the end of the even cycle before. The
       assertions on freed_pointer and oq_wptr now run in reset
       (section 4.3).
     - freed_pointer_even and wptr_phase in the testbench runs, reset cases
       included
   * - G5
     - The clk_core to clk_d2 hold multiplier is a third exception between
       the clocks, which the specification's tables and the exception check
       did not cover.
     - medium
     - Sections 4.3 and 12.1 give the exception, its rule and its register
       rows. The exception check takes a hold-only multiplier and searches
       hold paths for it.
     - Exception check, seen to fail while the rows were missing
   * - G6
     - Set between clocks, the hold multipliers also cover scan_in, which
       is timed on clk_core in func mode, so its hold check into clk_d2 and
       clk_d4 chain heads moves one cycle.
     - low
     - Kept. In func mode scan_en is 0 and no scan input is selected, as
       the equivalence proof with scan_en at 0 shows. The register table
       names scan_in and the chain heads, and shift mode times scan_in on
       scan_clk with its own hold check.
     - Exception check; equivalence proof of the layout netlist
   * - G7
     - The input port's beat register loads whenever the skid buffer pops,
       about 0.59 of the clk_d2 cycles, so the plan's own duty rule drops
       it.
     - low
     - Not gated. The input port's gated banks are the two skid slots and
       the seven pending masks, whose enables are 0.28 and 0.08.
     - Enable duty table of run r15
   * - G8
     - Registers that loaded in every cycle (pick, grant, NCO products)
       would keep stale values, and the only support was their comments.
       Registers without a reset that load in reset rest on the same kind
       of argument.
     - medium
     - pick, grant and the NCO products are not gated. group_offset and
       next_dist load in reset and are used only after group_enable or
       next_valid, which are reset, is set by a later load (section 4.4).
     - Testbench on the RTL and both netlists
   * - G9
     - Forcing the enable of a bank that used to load in every cycle gives
       the old behaviour, so such mutants could not be killed.
     - low
     - No such bank is gated. Mutants of the new gate enables change which
       entry or record loads.
     - Mutant run on the new RTL
   * - G10
     - An assertion moved onto a gated clock samples only on open edges
       and stops testing the cycles between.
     - low
     - Every assertion stays on its unit's ungated clock (section 4.4).
     - RTL
   * - G11
     - The core tree gets its first gates, and its insertion, its skew, the
       macro lead, the crossing skew and the sync_in window depend on it.
     - medium
     - The trees are rebuilt with the gates and every figure is taken again
       from the routed layout.
     - Clock report and sync window of the layout; clock script and
       sign-off in every mode and corner
   * - G12
     - Gate enables meet the gate's clock pin, earlier than the leaves, on
       paths that the one-cycle budgets give to flops.
     - low
     - Every gated enable comes from registers within a few gates, or from
       s_axis_tvalid with its 900 ps input delay on a 2,000 ps clock.
     - Setup in the whole sign-off, gating checks included
   * - G13
     - scan_en reaches the gates' test enables untimed, since both timed
       modes hold it constant, so a late arrival at the change from capture
       to shift could lose the first shift edge of a bank.
     - low
     - Accepted, as for the scan enables of the flops and the write queue
       gates in release 1.0. Capture is not timed (section 11).
     - Not covered
   * - G14
     - A tracker bank gated by !ready_next would miss a reset that comes
       while the tracker is ready.
     - low
     - The trackers are not gated (section 4.4).
     - RTL
   * - G15
     - The plan gave no estimate of the saving and its counts did not add
       up.
     - low
     - Run r15 gives the enable duty and the estimated saving of every
       enable group from the release 1.0 activity.
     - Sign-off power and cell area of the release 1.1 layout
   * - G16
     - Found outside the plan. During a restart c = 3 repeats, so capture,
       which is cfg_valid with c odd, can be 1 in up to three core cycles
       of one clk_d2 cycle, while section 6.1 says the context captures the
       command once.
     - low
     - The repeated captures write the same word to the same address, so
       the macro and the group registers end as after one. Section 6.1 now
       says so.
     - Not covered by a testbench case

3 Eight-beam derivative
=======================

The plan for hunan_pce8 (the hunan_pce specification, section 13) was
checked before its layout settings were changed, with only the
requirements, the specification and the plan to hand. The check worked
the pins, the pass-through tracks, the trees, the buffer read and write,
the drop, the outline and the scan chains through the derived outline,
and found three faults. Each is listed in the following table with its
resolution and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - D1
     - The west pins, clk_core among them, were left to the pin placer.
       With clk_core at the south end of the west edge, the path from
       the root to the farthest write queue grows from about 400 to
       520 um, which at 0.2 to 0.4 ps/um puts the core insertion at 360
       to 389 ps and takes the sync_in window below zero. The plan also
       named SLVT on the core trunk as a remedy, which the 68 ps crossing
       bound had already ruled out on hunan_pce.
     - high
     - The clock, sync and reset pins of hunan_pce8 are placed at the
       middle of the west edge, in the order of release 1.0's cluster,
       and the pin placer places the rest. Section 13.5 gives the sync_in
       window of the derivative, and bounds its SLVT trunk by its own
       crossing estimate (57 ps), which the first layouts showed to read
       20.5 ps under the extracted skew.
     - Floorplan check (clock pin within 15 um of the middle of the west
       edge); clock script and sign-off slack on the routed layout
   * - D2
     - The buffer read route was taken as half the span of the read pins
       (118 um). A lane register in the south strip lies at least 67.5 um
       below the highest read-data pin and at least 42 um past the
       midpoint, since four lanes need about 140 um of strip width, so
       the route can reach 227 um and the read 540 ps against the budget
       of 470 ps. Section 8.3 makes the same estimate.
     - low
     - The read still closes in the cycle. Sections 8.3 and 13.6 now take
       the Manhattan length from the farthest read pin to the farthest
       lane register and give the margin against the cycle, with the
       worst read path of the routed layout.
     - Sign-off setup at SS; worst macro read path of the routed layout
   * - D3
     - The outline rounds rows and sites down, so the first netlist fills
       it to 52.05%, while section 10.1 says that a netlist may fill the
       outline less than 52%, never more. Rounding up instead gives a die
       of 73,729 um2, over the die-area limit of 73,651 um2.
     - low
     - Sections 10.1 and 13.1 state the rounding: whole rows and sites
       nearest the 5 to 4 outline at 52%, with the start utilization
       within 0.5 points of 52%. The die-area limit holds that outline.
     - Floorplan check (utilization within 52.5%)

4 Spare cells and revision B
============================

The plan for the spare cells of hunan_pce8 and for its revision B,
hunan_pce8_b (the hunan_pce specification, sections 14 and 15), was
checked before the spare stage and the ECO were written, by one reviewer
with only the requirements, the specification and the plan to hand. The
check worked each example fix through the cells of its cluster and the
rules between clocks, the patch through its nets, paths and masks, and the
new rule through resets at the ports, and found ten faults. Each is listed
in the following table with its resolution and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - B1
     - The example fixes that sized the clusters needed more cells than
       the clusters held. rec_valid one core cycle later must take
       rec_start, rec_dist and rec_set with it (33 flops or hold muxes),
       entry_last one beat later needs a flop that loads with each beat,
       and the tag flags one stage later need a flop for each flag.
     - high
     - Every example fix is now a set of parts that each change one
       signal, costed part by part, and the clusters are sized from them.
       They hold 238 cells and 21.9 um2 in place of 269 cells and 27.4
       um2, both estimates. Delaying a registered event with its data is stated to
       be a bus fix that the spares cannot cover (the hunan_pce
       specification, sections 14.1 and 14.2).
     - Not covered by a run. Revision B, the one fix made so far, fits its
       cluster (section 15.4).
   * - B2
     - Three example fixes put a spare flop on a path between clocks: a
       port enable one cycle later, a context read that yields to a
       configuration write one cycle earlier, and a handshake bit of the
       output port. A metal change cannot keep the rules of sections 4.3
       and 12, since the exception check names the registers of those
       paths, a spare's name matches none, and no assertion can be added.
     - high
     - No spare flop takes part in a path between clocks, and those
       examples are replaced. Spare flops on clk_d2 have no reset, because
       d2_rst is a clk_core register, and the output port clusters hold no
       flop. A fix may still change the logic in front of a named register
       within its rule (sections 14.1 and 14.5).
     - Exception check on the first layout of revision A with spares and
       on the layout of revision B
   * - B3
     - The RTL of revision B goes into the shared RTL under a define,
       while an ECO keeps the frozen design's RTL as it is and puts any
       RTL change in eco/ as a patch.
     - high
     - Release 1.3 kept the define. The RTL is now revision A's again, and
       revision B's RTL, testbench and model changes are patches in eco/
       that make applies to a copy in revision B's build folder, which
       revision B's design file names. The layout patch, which rewires the
       spares, stands in eco/ beside them (section 15.7).
     - Comparison in the release run of revision B of the sha256 of
       revision A's synthesized netlists and of hunan_pce's final DEF with
       those of their releases, and the same comparison of the three
       designs' synthesized netlists with those of release 1.3 after the
       move to eco/
   * - B4
     - A reset in the middle of a group symbol. The consumer receives the
       beats of the cut group symbol and then a new group symbol whose
       tlast carries tuser[6] = 0, so a group symbol dropped from its last
       beat alone lets the cut beats through.
     - high
     - Section 15.1 states that a beat with tuser[7] = 1 before a tlast
       ends an incomplete group symbol, which the consumer must drop, and
       that the first group symbol after a reset starts clean.
     - ue_successive of the revision B testbench, in its reset phase
       (rst_core_n and rst_d4_n while a flagged group symbol runs)
   * - B5
     - The interface document is not changed, although revision B changes
       the rule of a port.
     - high
     - Section 5 of the interface document gives revision B's rule after
       the tag table, with the drop of an incomplete group symbol (section
       15.1).
     - The interface document, read against section 15.1. No test reads
       the document.
   * - B6
     - The patch took tuser[6] inside the block to keep the port's load
       out of the new path. Before release 1.2.1 the inverter behind the
       register drove the port net itself, so that tap needed an inverter
       of its own, which the count of spare inverters left out.
     - low
     - Since release 1.2.1 a port that is read inside has a driver of its
       own, but one that is not read inside is still driven by the
       inverter. The patch takes the nearest inner net of tuser[6]'s
       polarity, and where only a port net has it, a spare inverter makes
       one; a lane takes up to two spare inverters, and its cluster holds
       two (sections 15.3 and 15.4). On run r22 every lane found an inner
       net, and lane 1 took one spare inverter, for d4_rst.
     - equiv and rtl checks of hunan_pce8_b, frozen (cells_added 0), run
       r22
   * - B7
     - The timing list of section 15.3 left out the input path from
       mN_axis_tready, which reaches tuser[6] through load.
     - low
     - The path is in the list with its block share of 1,880 ps, and the
       checks of revision B include the port budget of mN_axis_tready and
       the read-back of its model arcs (sections 15.3 and 15.8).
     - Sign-off timing and port budgets of hunan_pce8_b, read-back of its
       views
   * - B8
     - Unused spare flops were not dont_touch, so the structure check's
       exemption for spares that are tied and dont_touch did not cover
       them, and repair or the layout's flavour swaps could resize them or
       change their flavour.
     - low
     - The spare flops are dont_touch except while the scan stitching
       connects them and the trees are built, and the layout's own swaps
       skip every spare (section 14.6). The sign-off command's notes
       exempt tied spares whether dont_touch or not, which section 14.7
       misquoted. On the first layout of revision A with spares, structure
       and constrained passed with no entry and no case analysis.
     - Structure (6 items) and constrained (19 items) passed, and the
       final stage counted all 238 spares in their kind, size and LVT, on
       the layout of revision A of run r22
   * - B9
     - The patch named nets by name, and a rebuild of revision A can
       rename the nets and cells that repair adds.
     - low
     - The patch finds its nets by pin queries from named registers and
       the spares' names, and names no net. eco/ records the sha256 of
       revision A's database that the patch was derived on, and the ECO
       stage stops on another (sections 15.3 and 15.6).
     - The ECO stage's sha256 check, equiv check of hunan_pce8_b
   * - B10
     - The plan signs off at SS, TT and FF, while the specification's
       targets name SS for setup and SS and FF for hold. Section 15.5 also
       gave at most eight changed masks, but let M1 join them.
     - low
     - Sign-off of both revisions already times both modes at SS, TT and
       FF, since neither configuration names a corner and the kit's three
       apply. Section 15.8 says so. The masks are counted from the frozen
       check: routed on M2 and M3 alone, the patch changes five (M1 to
       M3), and M1 changes with the V1 vias at the pins (section 15.5).
     - Sign-off of hunan_pce8 and hunan_pce8_b, frozen layers of
       hunan_pce8_b

4.1 Revision B's testbench against the locked one
-------------------------------------------------

Revision B's testbench and model are the locked testbench and model with
the patches ``eco/testbench.patch`` and ``eco/model.patch``, which make
applies to a copy in build/hunan_pce8_b/source. The locked files stay as
they are, and the patches are the whole of the difference. How the
testbench differs is given in the following table, and the revision B
testbench document gives the runs in full.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Revision B's testbench against the locked one
   * - Expected tuser[6]
     - The flag of beat b ORed with the expected tuser[6] of beat b - 1 of
       the same group symbol, and a first beat's own flag alone. This is
       the only change to the model's function (four lines of
       eco/model.patch beside its header comment).
   * - Other expected values
     - Data, tuser[5], tuser[7] and the other tag bits, tlast, the order
       and the timing are checked as in the locked testbench
   * - Runs
     - The locked twelve, with +sticky on the ecc run, which then runs
       ue_early, ue_late and ue_successive: uncorrectable errors early,
       late and in successive group symbols on each output, stalls, and a
       reset while a flagged group symbol runs. Eleven cases are counted
       for each output, and a run fails when one of its cases is not
       reached.
   * - Results
     - The three new runs fail on revision A's RTL, as they should, and
       pass on revision B's. Lock, design, bench (16 items), coverage and
       mutants pass on revision B with this testbench (run r22 and the
       sign-off of hunan_pce8_b). The patched copies differ from the
       testbench and model files of release 1.3 only in their header
       comments and in the module and package names.

5 Clock trees of release 1.4
============================

Release 1.4 splits the full adders on port paths of hunan_pce8 instead of
leaving the full adder out of the whole netlist (the hunan_pce
specification, section 13.10). On the first layout of that netlist the
tree builder gave the clk_d2 tree one more level, and the skew between
clocks at the crossing registers missed its limit (run r20). The change
to the trees that section 13.5 now gives was checked before it was
committed by one reviewer with only the requirements, the specification
and a description of the change to hand, on the figures of its first
tree-stage runs. The findings are listed in the following table with their
resolution and what covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - C1
     - Revision B has no tree stage of its own, and its frozen table keeps
       placement, base layers and the clock tree, so the change can't
       apply to it.
     - high
     - The change is made in revision A's tree stage alone. Revision B is
       made again by the same metal-only ECO on the new revision A.
     - Frozen check of hunan_pce8_b (cells added, removed, resized and
       moved 0), run r24
   * - C2
     - A new tree stage changes revision A's final DEF, so the sha256 in
       eco/ no longer matches, and the patch connections and mask table
       of run r22 are stale. hunan_pce must not change.
     - high
     - Revision A is built again for release 1.4 with the new netlist and
       the new trees. eco/patch.tcl records the new DEF's sha256, and the
       derivation, the ECO and the mask table are made again on it. The
       change is guarded by settings that only hunan_pce8 sets.
     - ECO stage's sha256 check, equiv, rtl and frozen of hunan_pce8_b;
       hunan_pce's final DEF rebuilt byte for byte (run r24)
   * - C3
     - The change was argued from a netlist that release 1.2.1 had
       dropped, and on the netlist in use it made the estimated worst
       crossing skew worse. The step behind each figure was not named.
     - medium
     - Release 1.4 takes the netlist with the adders split (section
       13.10), so both netlists are built with the same scripts through
       the trees and routing, and each figure names its step.
     - Clock check on the extracted final layouts of both netlists, at
       SS, TT and FF (run r24)
   * - C4
     - About 5,800 clk_d2 sinks move to the new tree, while the
       pass-through and input port registers stay on the old one, about
       26 ps behind the new mean. Port budgets are counted from the mean
       arrival, so pt_in, pt_out and the s_axis hold may suffer.
     - high
     - The port budgets follow the trees as before. The clk_d2 skew,
       which holds the spread between the two parts, is checked at every
       corner, and the sign-off command times every port budget and the
       skew at the port registers.
     - Sign-off port budgets and slack in func and shift at SS, TT and FF;
       clk_d2 skew of the clock check (run r24)
   * - C5
     - The clk_d2 launches of the crossings move earlier against their
       clk_core captures, which takes hold margin from the clk_d2 to
       clk_core paths and setup from the single-cycle clk_core to clk_d2
       paths. The lag of 12 to 20 ps was not derived.
     - medium
     - The lag is derived in section 13.5 from the skew at the crossings
       and the skew within clk_d2, which it splits. Hold at FF is
       repaired and signed off as for every path.
     - Sign-off setup and hold at SS, TT and FF (run r24)
   * - C6
     - The SLVT core trunk levels may drop, which narrows the sync_in
       window.
     - medium
     - The divided-level flops and clock buffers take stronger cells,
       which start the divided trees 17 to 19 ps earlier, so four trunk
       levels fit within the bound on both netlists (section 13.5). The
       window is reported for each layout.
     - Sync ECO report and sign-off slack of sync_in (run r24)
   * - C7
     - The chains are stitched before the trees, so the ungated crossing
       registers join a new root net in chains of registers of the old
       tree, and the shift-mode delays of scan_clk were set against the
       old clk_d2 mean.
     - medium
     - Shift paths between the two parts of clk_d2 are repaired for hold
       like every shift path, and the scan_clk delays are set after the
       new tree against its mean, as before.
     - Sign-off hold in shift at SS, TT and FF; scan shift simulation
       through all 16 chains (run r24)
   * - C8
     - The timing query may miss crossing registers, since it may list
       only the worst path to each end, and scan paths may add chain
       heads.
     - medium
     - The query takes up to 256 unique paths to each end, and leaves out
       ports and paths that end on a scan input. It found 5,657 and
       5,689 registers on the two netlists, against 685 with one path to
       each end.
     - Exception endpoint check; clock check of the crossings over
       20,620 and 20,640 paths (run r24)
   * - C9
     - New paths appear between the two parts of clk_d2, which may lose
       hold.
     - low
     - They are timed and repaired as every path of the clock.
     - Sign-off hold at FF; clk_d2 skew of the clock check (run r24)
   * - C10
     - The change alters the planned clock structure.
     - medium
     - Section 13.5 gives the rule, the lag and its derivation, and this
       table and run r24 record it.
     - This section and run r24
   * - C11
     - The change adds a root buffer, a second tree and probably hold
       buffers, while the utilization is an open miss.
     - low
     - The cost is given against release 1.3 in run r24.
     - Sign-off power, SLVT share, cell area and routing (run r24)
   * - C12
     - Nothing beyond the tree-stage estimates had been seen.
     - high
     - Both netlists were built to routing and extracted, and revision A
       and B were signed off.
     - Runs r24 and r25

6 Context, records and guard of release 1.5
===========================================

Release 1.5 changes how a group symbol takes its context, how the
scheduler allocates and frees its records, and what the overwrite guard
protects (the hunan_pce specification, sections 6.5 and 6.6, and the
interface document, sections 3.4, 6.1 and 6.2). The change was checked
after its first RTL passed the benches by one reviewer with only the
requirements, the plan, the specification and the interface document to
hand, who did not read the RTL. The findings are listed in the following
table with their resolution and what covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - D1
     - A write in place to the current copy lands one cycle after its
       capture. If the group symbol that held the old copy reads it in
       between, the next group symbol of that beam and group can freeze
       in the cycle after the write, with the old enable and offset and
       the new frequency word and phase.
     - high
     - The context holds a tracker of that beam and group back in the
       cycle after any write to its word (``freeze_hold``), and section
       6.5 gives the edge at which each part changes.
     - Extra bench test context_race, which sweeps the second write over
       41 cycles and fails on the RTL before the fix (run r26)
   * - D2
     - The guard was described as taking the terms of enabled groups'
       trackers, so a frozen group symbol that a later write disables
       would lose its protection while it waits for a lane.
     - high
     - The RTL's guard uses the enable and offset that the frozen
       tracker keeps. Section 6.6 now says so.
     - Extra bench test context_guard (run r26)
   * - D3
     - The interface counted a start as live until its group symbols
       started, while a record is freed at the grant, and a record held
       for a group disabled by a later write counted as in use.
     - low
     - Interface section 6.1 now defines a live start as the records
       do.
     - Extra bench tests live_starts and live_starts_slots (run r26)
   * - D4
     - Group symbols of one beam and group start in order, but the last
       beats of one can follow the first beats of the next on another
       output.
     - low
     - Interface section 4.1 now says that they start in order.
     - Locked testbench, which matches by tag
   * - D5
     - Section 3 still gave the context address as {0, set, beam,
       group}, and section 6.1 said that a restart writes the same
       address up to three times.
     - low
     - Both sections are brought to the copies. Working the restart
       through the RTL showed that two captures of one command flipped
       the current-copy bit twice and left the new word in the copy that
       was no longer current. A write in flight to the same word now
       counts as done when the next capture chooses its copy.
     - Extra bench test restart_context (run r26)

7 Held context writes of release 1.6
====================================

Release 1.6 lets a context write wait while a newer window of its set may
be complete behind a group symbol that waits for a lane, and stores the
pass-through's second stage and the output ports' data registers inverted
(the hunan_pce specification, sections 4.4, 6.1, 6.5, 6.6 and 6.7, and the
interface document, sections 3.4 and 4.1). The first RTL of the change
was checked after it passed the benches by one reviewer who had no part
in it, with the requirements, the plan, the documents and the RTL to
hand. The reviewer ran scratch tests of each case. The findings are
listed in the following table with their resolution and what covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - H1
     - A write that enables a group waits, and the sample that completes
       a newer window of its set follows it in the stream. The write
       queue lets that sample go in the cycle after the write goes, and
       the tracker found the window complete while it still held the
       disabled enable, so the window was skipped. Only early writes
       reach this.
     - medium
     - A skip waits for freeze_hold, as a freeze already did (commit
       317cedb).
     - Extra bench test context_skip, which fails on the first RTL
       (run r28)
   * - H2
     - A first write moves the offset of a group so that the windows of
       two starts of one set are complete at once, and a second write to
       the group follows directly. The tracker saw the new offset only
       two cycles after the first write landed, found itself idle, and
       let the second write pass the newer window.
     - medium
     - tracker_idle is 0 after any cycle with freeze_hold set (commit
       317cedb).
     - Extra bench test context_offset, which fails on the first RTL and
       on release 1.5 (run r28)
   * - H3
     - Two starts of one beam bound to different sets, the later one at
       a smaller offset, so that its window is complete before the
       earlier one's. A write to the later start's set then applies to
       it, because the tracker holds the earlier, incomplete window.
     - medium
     - Holding the write would stop the samples that the earlier window
       needs. Release 1.6 listed the case as a weakness. Release 1.7
       keeps the context of such early windows while the write waits a
       few cycles (section 8).
     - Extra bench test context_cross, which fails on release 1.6 (run
       r29)
   * - H4
     - Extra bench test context_race still expected the later group
       symbol to take the first or the second write.
     - low
     - The test expects the reference model's outcome.
     - Extra bench test context_race (run r28)
   * - H5
     - No test failed on two hand mutants, one that drops the command
       kept behind a waiting write and one that lets the samples of the
       beam go while a write waits.
     - low
     - Tests added. context_held fails on the first mutant and
       context_skip on the second.
     - Extra bench tests context_skip, context_offset and context_held
       (run r28)
   * - H6
     - The interface and the specification still described the capture,
       the copy choice and the crossing registers of release 1.5.
     - low
     - Both documents are brought to the held writes.
     - The exception check of make signoff, which reads the register
       table (run r28)

8 Early windows of release 1.7
==============================

Release 1.7 keeps the context of early windows, those that are complete
behind an incomplete window of an earlier start on the other set, while a
write to their set waits a few cycles (the hunan_pce specification,
sections 6.5 and 6.6, and the interface document, sections 3.4 and 4.1),
and gates the clocks of the trackers' window registers, the NCO words and
the write queues' sample index and slot reference (specification, section
4.4). The RTL was checked after it passed the benches by two reviewers in
turn, each with no part in it, with the requirements, the plan, the
documents and the RTL to hand. Each ran scratch tests of its cases. The
findings are listed in the following table with their resolution and what
covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - K1
     - The earlier window A completes in the first cycle of the late
       write, from a sample written before the write held the beam. The
       tracker froze A, its window registers kept A, and the probe kept
       A's own record, which stayed in the mask after A's grant and held
       the word until the record was reused. A later start on the written
       set then took the old context.
     - high
     - The probe notes whether the tracked window is complete in its
       first cycle, and then keeps nothing and may run again later
       (commit ec2484a).
     - Extra bench test context_cross_race, whose offsets 88 and 89 fail
       on the first RTL (run r29)
   * - K2
     - As K1, with A granted in the probe's first cycle. The mask emptied,
       the word was released while the write still waited, and the load
       took the other copy before the write reached it, so B froze on a
       stale word.
     - high
     - As K1 (commit ec2484a).
     - Extra bench test context_cross_race (run r29)
   * - K3
     - A completes in the cycle after the write's first, and the probe
       keeps B. B's grant then released the word before the write landed,
       and a later start on the written set froze on the stale word.
     - high
     - As K1 (commit ec2484a).
     - Extra bench test context_cross_race (run r29)
   * - K4
     - A is skipped, with its group disabled, in the first cycle of the
       late write. The tracker then loaded its next record, so the stale
       test of K1 did not see A decided, the probe kept B, and the word
       was released before the write landed.
     - high
     - A tracker that advanced in that cycle counts as stale too (commit
       536aa55).
     - Extra bench test context_cross_race, whose offset 232 fails on
       ec2484a (run r29)
   * - K5
     - Groups 0 and 1 of one beam both have early windows, and both are
       written. The second group's early window is not kept and takes
       the later write. No write waits for ever or is lost.
     - low
     - A beam keeps one early word at a time. Interface section 3.4
       states the outcome, and the reference model, which keeps every
       window's context, differs there (release notes, section 7.3).
     - Extra bench test context_cross_race, which checks the stated
       outcome (run r29)
   * - K6
     - A start whose window is complete behind kept early windows stays
       live until its grant, where the reference model counts it live
       until its window is complete, so a fifth start can be dropped by
       the RTL and not by the model.
     - low
     - None. Interface section 6.1 defines a live start as the RTL
       counts it, as in release 1.6.
     - None

The clock gates were checked as follows. The equivalence checker proved
the NCO's synthesized netlists before and after the gates equal, register
by register, with the gates read as enables and scan_en at 0. The write
queue's proof was undecided, because synthesis merged beat_sample in one
of the two netlists, and its gates and the trackers' were checked by
reading the RTL only. The equivalence checks of make signoff then prove
each final netlist equal to the RTL of release 1.7.
