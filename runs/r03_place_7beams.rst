.. ==========================================================================
.. r03_place_7beams.rst    Placement on the 7-beam outline
.. ==========================================================================

=====================================
r03 Placement at seven beams
=====================================

The 7-beam netlist (sha256 dae827d12b44, 58,327 cells, 15,125 flops to scan)
gives 34,221.0 um2 of instance area after the flop swap, so the core at 52%
is 65,809.5 um2: 850 rows of 5,313 sites, 286.902 x 229.500 um. The check
of the floorplan and scan targets passed all 62 items, with chains of 564
to 1,001 flops under the raised limit of 1,100 and the pass-through pins in
bit order.

The worst path is inside a lane's complex multiply, 31 cells of logic::

  g_lane[3].u_lane.u_cmul.real_sine_low[1]  ->  imag_scaled[17]   -36.7

=========== ======= =======
Clock       WNS     TNS
=========== ======= =======
clk_core    -36.7   -63.0
clk_d2      +357.1  0
clk_d4      +1,427  0
=========== ======= =======

This is within the 5% of the period (50 ps) that the placed timing may
miss, so no RTL change was made for it.
