.. ==========================================================================
.. r18_hunan_pce8_layout.rst    Layout of the eight-beam derivative
.. ==========================================================================

===========================================
r18 hunan_pce8: layout on its own outline
===========================================

hunan_pce8 is the RTL of release 1.1 at eight beams, with nine macros, on
the outline of the hunan_pce specification, section 13.1. Its synthesis
gave 54,121 instances and 16,274 flops to scan (netlist sha256
486171907b9f), and ``make outline DESIGN=hunan_pce8`` gave the core of
300.726 x 240.570 um at 52.05%. The plan of section 13 was checked before
the derivative's layout settings changed (design review, section 3), and
six layouts followed, each built from synthesis to GDS with ``make gds
DESIGN=hunan_pce8`` and judged by ``signoff run signoff/hunan_pce8.toml
--only slack`` on extracted parasitics.

1 Layouts
=========

The layouts are given in the following table. Slack is in ps, setup at SS
and hold at FF in func mode, as sign-off read them.

====== ================================================== ======= ======= ========
Layout Change                                             Setup   Hold    Hold
                                                          SS      FF      buffers
====== ================================================== ======= ======= ========
A      Plan of section 13, west pins by the pin placer    -2.90   -4.48   798
B      Clock pins at the middle, macro lead 58 ps, sync   +0.54   -0.97   641
       choice over three buffers
C      B with a hold margin of 14 ps on global routes     +0.61   +0.78   5,730
D      B with the hold ECO                                +0.54   +0.82   641
E      D with chains cut to their shares                  +0.85   +2.59   680
G      E with two SLVT trunk levels, not three            +0.88   +2.22   --
====== ================================================== ======= ======= ========

Layout A missed setup on sync_in alone and hold at the write data pins of
13 buffer macro inputs::

  fail setup/func/SS: -0.002895 ns, sync_in to u_clocks.sync_capture$_DFF_P_/D
  fail hold/func/FF: -0.004479 ns, g_beam[0].u_write_queue.buf_wdata[22]$_DFF_P_/QN
       to g_beam[0].u_buffer_ram.u_ram/wd_in[22]; 13 of 33219 endpoints miss

Its clock, IR drop and power checks passed (clocks 16 of 16, drop
1.36%, 60.26 mW).

The sync_in window of A was about 2 ps wide at SS, against 5.8 ps on
hunan_pce, since the core register mean lay 8 ps later. The flavour pairs
of the port buffer and the capture clock's buffer move the window in steps
of about 5 ps, and the best pair left -2.90 ps of setup and +4.83 ps of
hold. From layout B on, the ECO stage also chooses the flavour of the leaf
buffer above the capture clock's buffer, which gives 27 choices.

The macro clocks of A led the register mean by 33 to 36 ps at SS on the
routed layout, against 42.8 ps at the tree stage, whose delays step by
16 ps. The tree stage of hunan_pce8 aims at a lead of 58 ps from B on,
and the routed lead of E is 49 to 51 ps. The write data pins of the
buffer macros then met hold, and three of the context macro's missed by
up to 0.97 ps in B.

Layout C closed those three with a hold margin of 14 ps on global routes,
but the repair then inserted 5,540 hold buffers against 451, so the margin
stays at 9 ps. In D the sync sessions list every end at FF that misses
hold or comes within 1 ps of it, and the ECO stage swaps its launching
register from LVT to RVT, which needs no new cell or wire. The stage
swapped five context registers (``u_context.ram_word[31]`` and four more)::

  hold ECO: SDFHx1_ASAP7_75t_L u_context.ram_word[31]$_DFFE_PP_ to RVT,
            for u_context.u_context_ram.u_ram/wd_in[31] at -0.974 ps in func_ff
  hold ECO: 5 registers swapped to RVT

The floorplan check then found one clk_d2 chain of 1,198 flops, over the
limit of 1,100. The stitching keeps a clock branch of up to a quarter of a
chain whole, and one such branch took a band past its share. Closing a
band before the limit moved the excess to the last band (1,192 flops).
From E on, hunan_pce8 cuts a branch that straddles a band's share, and
its chains hold 564 (clk_d4), 1,039 to 1,040 (clk_d2) and 1,054 (clk_core)
flops. The check also held the strips above and below the macro band to
2.16 um of each other, while the band's origin lies on a 2.16 um grid, so
each strip may lie that far off the centred one. The strips of
hunan_pce8 are 35.64 and 38.33 um.

In layout D the ECO stage's sessions read 2.11 ps of setup on sync_in for
the chosen flavours, and sign-off read 0.54 ps, with the hold side 1.55 ps
lower as well. The sessions read the constraints once, before the
flavours change, while sign-off reads them on the final flavours. A
different reference register for the port delays is the likely cause,
which was not confirmed.

2 Buffer read
=============

The worst read path of each buffer macro was reported with
``scripts/read_path.tcl`` on the extracted SS parasitics of layout A and
of release 1.1, for design review finding D2. The worst is given in the
following table.

============ ============================= ======== ======= =========
Design       Path                          Distance Slack   Arrival
                                           um       ps      ps
============ ============================= ======== ======= =========
hunan_pce    beam 0 to g_lane[1]           199.0    +521.8  683.3
hunan_pce8   beam 0 to g_lane[1] (A)       205.8    +481.4  740.9
============ ============================= ======== ======= =========

3 Sign-off of layout E
======================

Layout E had the final DEF sha256 79c37aa022f2d5ef....
``make signoff DESIGN=hunan_pce8 SIGNOFF_FLAGS=--record`` ran on it in the
working tree at commit 36d5398 with the abstract in place. A first run
stopped when the disk filled, and its gatesim, mutants and drc items were
thrown away with it. The second run ended as follows::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        42 of 42 items passed, 452 s
  PASS  gatesim      24 of 24 items passed, 2041 s
  PASS  power        4 of 4 items passed, 2234 s
  PASS  drc          3 of 3 items passed, 2529 s
  PASS  mutants      2 of 2 items passed, 2573 s
  PASS  ir           2 of 2 items passed, 2615 s
  PASS  clocks       16 of 16 items passed, 3029 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 353 s
  figures: bench_symbol_period_cycles=7065 synth_cells=54112 die_area_um2=73651
           cell_area_um2=10895 power_mw=59.891 setup_slack_ns=0.000854
           hold_slack_ns=0.002594
  SIGNOFF PASS hunan_pce8: 30 passed; not applicable: frozen, antenna, levels, record

Of the project's seven checks, five passed and two failed::

  FAIL  skew between clocks at crossings -83.9 ps at most 80 over 20620 paths,
        g_beam[0].u_write_queue.g_entry[1].mask[9]$_DFF_P_/CLK (clk_d2, 361.6) to
        g_beam[0].u_write_queue.buf_wdata[9]$_DFF_P_/CLK (clk_core, 277.7)
  FAIL  func_ss   setup   653 arcs, worst +6.39 ps at m1_axis_tready
        (180.7 flat, 187.1 model), 2 beyond tolerance
  MAKE SIGNOFF FAIL hunan_pce8: 2 failed, 0 open

The crossing skew was 64.0 ps at TT and 54.1 ps at FF. The sign-off
command's own clock check passed. The equivalence proofs of the
synthesized, placed and routed netlists passed (``make eq``,
``eq-layout`` and ``eq-final``), and so did the floorplan and scan check
(66 of 66), the SLVT share (5.62%), the exception check, the scan shift
through all 16 chains and the four-state reset and sync runs.

The tree stage had made three levels of the core trunk SLVT, as long as
the estimated skew at the crossing registers stayed within 68 ps, and it
read 63.4 ps there. The extracted skew came out 20.5 ps above that, where
hunan_pce's came out up to 15 ps above. A bound on the tree stage that
delays each clk_core flop captured from clk_d2 more than 70 ps behind its
launch by the estimate (layout F, stopped after the tree stage) found no
such flop, because the tree stage's estimate read at most 63.6 ps. Layout
G instead bounds the SLVT trunk of hunan_pce8 at 57 ps, which stops after
two levels (56.3 ps by the estimate). Its clock script at SS reads 73.3 ps
of skew between clocks at the same crossing, with a core insertion of
334.9 ps and a core skew of 76.6 ps, and sign-off's slack check passes
with +0.88 ps of setup on sync_in and +2.22 ps of hold. The sync ECO
chose an SLVT port buffer, an RVT buffer on the capture clock and an SLVT
leaf buffer above it, for 2.78 ps on the nearer side by its sessions.
Layout G is the final layout of hunan_pce8, with the final DEF sha256
2c638329510e09fc..., and its abstract is the same as that of layout E.
Its whole sign-off is recorded in run r19.

.. image:: r18_hunan_pce8_final.png
   :alt: Routed hunan_pce8 with the eight buffer macros in two banks of four
         and the context macro between them
   :width: 550

4 DRC draws
===========

The default draw of the whole run on layout E and the draws of seeds 2
to 9 (``signoff run signoff/hunan_pce8.toml --only drc --seed N``) each
ran the deck on 155 of the die's 775 windows of layout E. Seeds 4 to 9
first stopped when the disk filled and were run again. The verdicts are
given in the following table.

====== ======= ========
Seed   Verdict Seconds
====== ======= ========
1      PASS    2,529
2      PASS    1,103
3      PASS    1,082
4      PASS    1,097
5      PASS    1,072
6      PASS    1,441
7      PASS    1,449
8      PASS    910
9      PASS    915
====== ======= ========

Seed 1 is the default draw of the whole run. The windows that the nine
draws share were not counted, and the windows that no draw picked were
not checked. Layout G changes the flavour of a trunk buffer and
everything placed and routed after the tree stage, so its nine draws were
made again, and are given in run r19.

5 Not done
==========

- The views read-back misses its tolerance on two setup arcs of
  m1_axis_tready (6.4 ps against 5 ps, the model pessimistic) on layouts
  E and G, and no change was tried.
- The sync sessions' estimate of the sync_in window differed from
  sign-off's by 1.6 ps in layout D, which was not explained.
- The tree-stage bound of layout F was not kept in the flow.
