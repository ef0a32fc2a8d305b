.. ==========================================================================
.. r02_place_8beams.rst    First placement, eight beams
.. ==========================================================================

=====================================
r02 First placement at eight beams
=====================================

The first pass of the layout stages (floorplan, scan flop swap, power grid,
global placement, stitching by location, detailed placement) ran on the
8-beam netlist of 62,419 cells. The functional paths met, but two targets
failed.

The scan inputs have a func-mode input delay of 900 ps on clk_core, and the
scan flops' SI pins are still timed with scan_en at 0::

  scan_in[0] (input)  u_passthrough.stage2_q[2]$_DFF_P_/SI (SDFHx1)  -249.7

Into a clk_d2 chain head the path cannot meet even with no wire
(1,000 - 900 - 60 - about 45 ps of setup). Because no register takes
scan_in in func mode, the constraints now cut its setup there and keep its
hold check. The equivalence proof of the layout netlist with scan_en at 0
shows that scan_in reaches no register.

The 16,270 scan flops split 8,428 on the core clock, 7,278 on clk_d2 and
564 on clk_d4. With every chain in one domain the longest chain can be no
shorter than 1,054 flops, so 15 chains broke the plan's limit of 900.

=========== ====================== ===================
Clock       WNS functional (ps)    WNS with scan_in
=========== ====================== ===================
clk_core    +7.1                   -222.3
clk_d2      +503.7                 -14.3
clk_d4      +1,404.2               +1,404.2
=========== ====================== ===================

Two placement ideas were tried and dropped: fencing the write queues into
the channels between macros (-58 ps and 84 slew violations, because repair
buffers were pushed out) and forcing the lanes into the middle column
(-196 ps). The placer puts the write queues next to the macros' write and
address pins in the north strip and the lanes beside the read pins in the
south strip, which the specification now states.
