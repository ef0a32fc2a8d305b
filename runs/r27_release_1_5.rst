.. ==========================================================================
.. r27_release_1_5.rst    Layouts and sign-off of release 1.5
.. ==========================================================================

==========================================
r27 Layouts and sign-off of release 1.5
==========================================

This run built the three designs on the RTL of run r26, on the outlines
and pins of the releases before, signed each off, and repaired what the
first clean build's sign-off found. The layout stages ran on 4 threads.
The final layouts of the working tree and of a clean checkout of commit
16c8c7f came out byte for byte the same (sha256 of the final DEFs:
hunan_pce 6bccf3e7..., hunan_pce8 57d7e513..., hunan_pce8_b 64a9bdc5...).

1 First clean build
===================

A clean checkout of commit 28f53df, with the locked limits beside it,
built the three layouts, and make signoff ran on hunan_pce and hunan_pce8
before it was stopped. The sign-off command passed 29 checks of each and
failed one, and two project checks failed on hunan_pce and one on
hunan_pce8::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 20 pins over; worst rebuffer513/A 0.3562 ns (at most 0.32)   (hunan_pce)
        fail slew/func/SS: 41 pins over; worst rebuffer5/A 0.4518 ns (at most 0.32)     (hunan_pce8)
  FAIL  clk_d2 to clk_core  ... not in the table: capture u_context.holder_valid, capture u_context.write_flip
  FAIL  func_ss   setup  653 arcs, worst -7.71 ps at s_axis_tvalid (13.0 flat, 5.3 model), 1 beyond tolerance   (hunan_pce views)

The causes and fixes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 60 12

   * - Miss
     - Cause and fix
     - Commit
   * - Slew at SS
     - Inverter trees that the repair built drive 9 loads over about 20 um
       from an INVx1, and the layout's estimates read them within 320 ps.
       The sync window sessions, which use sign-off's extractor, now
       choose SLVT or the next size up for each driver over 288 ps, and
       the ECO stage applies the choice.
     - e70ea2f
   * - Exception table
     - The context's two new registers that take the command were not
       listed in the specification's table under the clk_d2 to clk_core
       multicycle.
     - cbcfb95
   * - hunan_pce's s_axis_tvalid arc
     - Two full adders on the port path, as on hunan_pce8 in run r24. The
       split step now runs for hunan_pce too (model less flat on the
       synthesized netlist -11.26 ps before, +0.09 ps after).
     - b96dddc

On the layout of that build, a session with sign-off's extraction read
356.2 ps at rebuffer513/A on hunan_pce, and 251.1 ps with its driver
swapped to SLVT. On hunan_pce8 the SLVT swap alone left 324.5 ps at
rebuffer5/A, so that driver takes INVx2 in SLVT. On the final layouts the
ECO stage changed four drivers of hunan_pce8 (one of another width, one
cell placed again, two nets routed again) and none of hunan_pce, whose new
netlist with the split adders has no such tree.

2 Other changes on the way
==========================

- The pin placer moved 711 of hunan_pce8's 1,757 signal pins on the new
  netlist. A table from release 1.4's abstract now places them
  (fd4b6c7), and both abstracts of hunan_pce8 keep release 1.4's pins,
  with the M6 pins 0.070 um wide, 1 nm more than the placer made them.
- hunan_pce's sync ECO found no choice that met setup (best -5.52 ps on
  the nearer side in its own timing) with one clock buffer and one port
  buffer size. It now chooses as hunan_pce8's does (3063fa5).
- The strict netlist comparison of revision B's derivation stopped at its
  first differences and marked its list truncated. The script now falls
  back to a sweep of every compare point (6683a35), which listed the four
  tuser[6] registers of the patch, and 17 points on a copy of revision B's
  netlist with one AND2 made an OR2, on which the patch check failed.
- The guard tests now run on every beam (e9fb81c), after the mutant run
  of the sign-off command drew the record term of beam 2 stuck inactive
  and it survived both.

3 Sign-off
==========

The figures of the final layouts are given in the following table, from
make signoff with --record. hunan_pce8's ran in the working tree at commit
16c8c7f, and those of hunan_pce and hunan_pce8_b on the clean checkout of
that commit.

============================ ============== ============== ==============
Figure                       hunan_pce      hunan_pce8     hunan_pce8_b
============================ ============== ============== ==============
Sign-off command             PASS (30)      PASS (30)      PASS (31)
Project checks               All eight      All eight      All eight
                             passed         passed         passed
Setup, hold at SS (sync_in)  +1.0, +1.5 ps  +2.5, +2.6 ps  +1.5, +1.6 ps
Hold at FF                   +4.9 ps        +2.5 ps        +2.5 ps
Throughput (cycles per 24)   7,503          7,075          7,075
Power at TT                  55.4 mW        60.9 mW        60.9 mW
Cell area                    10,528 um2     11,405 um2     11,405 um2
Instances at synthesis       53,430         56,543         56,611
Start utilization            51.53%         52.49%         52.49%
Static IR drop, VDD and VSS  1.14%, 1.09%   1.47%, 1.06%   1.47%, 1.06%
SLVT share                   13.36%         6.42%          6.42%
Mutants, all and control     29/30, 19/20   30/30, 20/20   30/30, 20/20
Clock check, views check     12 and 37      12 and 37      12 and 37
                             passed         passed         passed
============================ ============== ============== ==============

Every design ended with MAKE SIGNOFF PASS. hunan_pce's worst hold at FF
is at the context macro's write data, and hunan_pce8's at a buffer
macro's. The frozen check of hunan_pce8_b read cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 28, with
V3 to V9 and M4 to M9 unchanged. hunan_pce's surviving mutants are 3, a
one-cycle longer restart gap of lane 3, and 109, a lost reset of a lane
pipeline's valid bits, which the probe tests catch on the RTL. make
signoff of hunan_pce took 2,102 s and that of hunan_pce8_b 2,481 s. CI on a clean checkout of 16c8c7f
passed its 14 steps in 1,861 s with hunan_pce8_b's make signoff beside it,
and in 1,283 s at 28f53df beside the first clean build.

The macros' setup and hold checks are derated: the hold report at FF gives
the write data pin of a buffer macro a library hold time of 55.0 ps
(50 ps typical, times 1.10). The worst hold at FF of hunan_pce8 is at
such a pin, and that of hunan_pce at a write data pin of the context
macro, which has the same derated hold time.

4 Release bars
==============

The release bars ran with ``signoff run signoff/DESIGN.toml --release`` on
the clean checkout of 16c8c7f, with runs/signoff.csv as the make signoff
runs above wrote it. hunan_pce gave SIGNOFF PASS, 31 checks with nothing
open, in 1,546 s::

  SIGNOFF PASS hunan_pce: 31 passed; not applicable: frozen, antenna, levels

hunan_pce8 gave SIGNOFF PASS, 31 checks with nothing open, in 1,825 s::

  SIGNOFF PASS hunan_pce8: 31 passed; not applicable: frozen, antenna, levels

hunan_pce8_b gave SIGNOFF PASS, 32 checks with nothing open, in 1,792 s::

  SIGNOFF PASS hunan_pce8_b: 32 passed; not applicable: antenna, levels

Every design of release 1.5 is signed off, with signoff/pending empty.

5 Not checked
=============

- Only the sign-off command's default DRC draw ran on each layout.
- The slew ECO's choices rest on one extraction of the routed wires
  before the ECO, as sign-off reads them. A cell of another width that is
  placed again changes the wires of its neighbours a little.
