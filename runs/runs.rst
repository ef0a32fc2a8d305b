.. ==========================================================================
.. runs.rst    Table of the layout and synthesis runs
.. ==========================================================================

==================
hunan_pce runs
==================

Each run that decided something has a record of its own, named in the
first column. Slack figures are at SS in func mode, in ps, with ideal
clocks until a clock tree is built. Area is the standard-cell and macro
area that the placer reports.

====== ================================ ============== ========= ======== ====== ======== ===== =============
Run    Netlist                          Stage reached  WNS       TNS      Hold   Overflow DRC   Area (um2)
====== ================================ ============== ========= ======== ====== ======== ===== =============
r01    62,419 cells (8), 59,119 (7)     Synthesis      --        --       --     --       --    36,877 (8)
r02    8 beams, 62,419 cells            Detailed place -222.3    -1,008   --     --       --    39,088
r03    7 beams, 58,327 cells            Detailed place -36.7     -63.0    --     --       --    34,916
r04    7 beams, 58,631 cells            Detailed place +0.1      0        --     --       --    34,932
r07    7 beams, 58,623 cells            Routed, GDS    +0.1      0        +6.3   0        138   35,638
r08    7 beams, 58,623 cells            Signed off     +2.4      0        +5.6   0        0     35,775
r10    7 beams, 58,623 cells            Routed, GDS    --        --       --     0        --    --
r14    7 beams, 58,623 cells            Released       +2.4      0        +5.6   0        0     35,775
r16    7 beams, 50,531 cells            Routed, GDS    +1.3      0        +3.2   0        0     34,612
r17    7 beams, 50,531 cells            Released       +1.3      0        +3.2   0        0     34,612
r18    hunan_pce8, 8 beams, 54,121      Routed, GDS    +0.9      0        +2.2   0        0     38,798
       instances
r19    hunan_pce8, 8 beams, 54,121      Released       +0.9      0        +2.2   0        0     38,798
       instances
r20    hunan_pce8, 8 beams, 60,081      Routed, GDS    +2.4      0        +2.2   0        0     39,176
       instances, no full adder
r21    hunan_pce8, 8 beams, 60,081      Released       +2.4      0        +2.2   0        0     39,176
       instances, no full adder
r22    hunan_pce8, 60,081 instances and Routed, GDS    +3.4      0        +3.0   0        0     39,640
       238 spares
r22    hunan_pce8_b, by the metal-only  ECO, GDS       +2.3      0        +1.9   0        0     39,640
       ECO on r22's hunan_pce8
r23    hunan_pce8                       Released       +3.4      0        +3.0   0        0     39,640
r23    hunan_pce8_b                     Released       +2.3      0        +1.9   0        0     39,640
r24    hunan_pce8, 54,127 instances     Routed, GDS    +2.8      0        +2.6   0        0     38,488
       with port adders split
r24    hunan_pce8_b, by the metal-only  ECO, GDS       +2.4      0        +2.1   0        0     38,488
       ECO on r24's hunan_pce8
r25    hunan_pce8                       Released       +2.8      0        +2.6   0        0     38,488
r25    hunan_pce8_b                     Released       +2.4      0        +2.1   0        0     38,488
r27    hunan_pce, 7 beams, 53,430       Signed off     +1.0      0        +1.5   0        0     34,598
       instances with port adders split
r27    hunan_pce8, 56,543 instances     Signed off     +2.5      0        +2.5   0        0     38,862
       with port adders split
r27    hunan_pce8_b, by the metal-only  Signed off     +1.5      0        +1.6   0        0     38,862
       ECO on r27's hunan_pce8
r28    hunan_pce, 7 beams, 51,032       Signed off     +1.7      0        +1.8   0        0     34,694
       instances with port adders split
r28    hunan_pce8, 54,326 instances     Signed off     +1.6      0        +1.6   0        0     38,810
       with port adders split
r28    hunan_pce8_b, by the metal-only  Signed off     +1.5      0        +1.6   0        0     38,810
       ECO on r28's hunan_pce8
r29    hunan_pce, 7 beams, 51,307       Signed off     +1.8      0        +1.1   0        0     34,744
       instances with port adders split
r29    hunan_pce8, 54,894 instances     Signed off     +0.7      0        +1.0   0        0     38,964
       with port adders split
r29    hunan_pce8_b, by the metal-only  Signed off     +0.5      0        +1.0   0        0     38,964
       ECO on r29's hunan_pce8
====== ================================ ============== ========= ======== ====== ======== ===== =============

Hold, overflow and DRC are not measured before the clock tree and routing
stages exist. For r07 and r08 the figures are the whole sign-off run's,
with extracted parasitics and propagated clocks: hold at FF, and DRC
markers of the kit's deck beyond those of stock blocks.

r10 is a clock tree trial on the r08 placement that was not kept, judged by
its clock figures alone. r14 rebuilt the same layout as r08, byte for
byte, from a clean checkout. r16 is the clock-gated layout of release 1.1
on the frozen outline. Its whole sign-off run passed every check but
rebuilt, which compared the abstract of release 1.0, and its figures are
those of that run. r17 rebuilt the same layout as r16, byte for byte, from
a clean checkout, ran the release bars on it, and drew eight more DRC
samples. r18 is the final layout of the derivative hunan_pce8, layout G
of its record, and its figures are those of its release run in r19,
which rebuilt it byte for byte from a clean checkout. r19 also ran
hunan_pce's release bars again on the layout of release 1.1. r22 is
hunan_pce8 with spare cells, and hunan_pce8_b made from it by the
metal-only ECO; its figures are the whole sign-off runs' of both in the
working tree. r23 rebuilt all three designs from a clean checkout of
release 1.3 and ran their release bars. r24 is hunan_pce8 on the netlist
with its port adders split and with the crossing trees, and hunan_pce8_b
made from it; its figures are the whole sign-off runs' of both in the
working tree, whose only miss was the committed abstract, rebuilt after
them. r25 rebuilt all three designs from a clean checkout of release
1.4, byte for byte as in r24, and ran their release bars. r27 is the
three designs on the RTL of release 1.5. Its figures are those of make
signoff, on the working tree for hunan_pce8 and on a clean checkout for
hunan_pce and hunan_pce8_b, whose layouts came out byte for byte as in the
working tree, and the release bars ran on that checkout. r28 is the three
designs on the RTL of release 1.6, with the held context writes. Its
figures are those of make signoff, on the working tree for hunan_pce8 and
on a clean checkout for hunan_pce and hunan_pce8_b, and the release bars
ran on that checkout. r29 is the three designs on the RTL of release 1.7,
with the early windows. Its figures are those of make signoff on a clean
checkout, whose layouts came out byte for byte as in the working tree,
and the release bars ran on that checkout.

The records of the runs that changed no layout are given in the following
table.

====== ====================================================================
Run    Record
====== ====================================================================
r05    Own checks seen to fail on bad inputs
r06    Coverage and mutant survivors of the RTL testbench
r09    Cells per unit at the final synthesis, and the planned size
r11    Exact reset timing at the ports, and the mutant survivors
r12    Registers under the multicycle paths, and the planted fault
r13    Further DRC draws on the final layout
r15    Power, cells and hold buffers of release 1.0 by class and cause
r26    Context, records, guard and freed pointer: faults, fixes and tests
====== ====================================================================

