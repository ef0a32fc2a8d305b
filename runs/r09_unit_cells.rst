.. ==========================================================================
.. r09_unit_cells.rst    Cells per unit and the planned size
.. ==========================================================================

=======================================
r09 Cells per unit and the planned size
=======================================

The specification and the design review still carried the estimate of
48,400 cells before scan (47,100 at seven beams) after run r01 had found
the netlist about 10,000 cells larger. This run counts the cells of each
unit in the final synthesis and in the routed netlist of run r08, and
makes the synthesized count the planned size. Neither the design nor the
flow was changed.

1 Method
========

``scripts/unit_cells.py`` reads a flat netlist and the kit's LEF pin
directions. Registers, macros and wrapped kit cells keep their unit in
their names (``g_beam[3].u_write_queue...``, ``g_lane[1].u_lane...``,
``u_scheduler...``). An unnamed inverter or buffer that reads a register
is counted with that register. Other unnamed logic is counted with the
unit whose registers, macro pins and ports its fan-out reaches, or, where
that is several units, with the one that also drives it or that most of
its direct loads belong to. In the routed netlist the cells that the
layout adds are counted by their names, and the DEF gives the tap, end cap
and fill cells. The script exits 1 on a file it can't read, a statement it
can't parse, a cell without a LEF view, an instance name that matches no
unit or row, or a cell that reaches no unit.

The synthesized netlist (``build/synth/hunan_pce.v``, identical to the one
that the clean build of run r08 made) gave::

  Lane                            4    28,469     4,840     6,363    17,266
  Scheduler                       1     9,427     1,704     1,918     5,805
  Units                                58,623    15,135    12,803    30,685
  Unit by inverter behind a register       8,324
  Unit by one unit in fan-out             35,009
  Unit by shared, direct loads                37
  Unit by shared, own fan-in                  60

2 Result
========

The following table gives each unit against the estimate. The planned size
is now 58,623 standard cells and eight macros before scan.

=================== ======== ========
Unit                Estimate Measured
=================== ======== ========
Input port          2,000    2,422
Write queues (7)    9,100    10,808
Buffer ports (7)    --       205
Context             1,500    1,764
Scheduler           4,000    9,427
Lanes (4)           28,000   28,469
Output ports (4)    1,000    3,356
Pass-through        1,300    2,048
Clocks and resets   200      107
Scan outputs        --       17
Total               47,100   58,623
=================== ======== ========

Two causes make most of the difference. Synthesis keeps every register's
polarity on flops that have only a QN output, and 8,323 of the 15,135
flops are followed by an inverter (12,803 inverters in all). The scheduler
is 5,427 cells over its estimate, from its 28 records of 16-bit indexes and
the 31 16-bit subtractions of its window trackers and guard terms. The
output ports' four-to-one select of 137-bit entries adds another 2,356.

The routed netlist of the clean build of run r08 holds 58,093 cells of the
units and 13,295 cells that the layout added (6,884 hold buffers, 4,793
repair buffers, 690 port buffers, 525 clock tree buffers, 387 gates
remapped by timing repair and 16 scan output gates), 71,388 standard cells
in all, with 1,794 tap cells, 10,640 end caps and 137,023 fill and decap
cells in the DEF.

``flow/unit_picture.py`` draws the routed layout's cells shaded by unit
from the final DEF and this unit map, for the README.

3 Checks on bad inputs
======================

The count script failed, with exit code 1, on a missing netlist, on a
netlist with an added inverter that drives nothing, on an instance named
``u_mystery.cell``, on an ``assign`` statement, on an unknown cell
(``BUFx2_ASAP7_75t_Q``), on a missing DEF, on the final DEF given with the
synthesized netlist (a clock buffer in neither) and on a missing LEF
folder. The picture script failed on a missing DEF, on the synthesized
netlist's unit map given with the final DEF (13,314 cells without a unit)
and on a missing LEF folder, and wrote no picture in each case.

4 Not done
==========

The 97 cells of shared logic are assigned by a rule and could as well
belong to another of the units that they feed. No hierarchical synthesis
was run to compare the unit sizes with per-module counts. The estimate of
the hold padding in the specification's buffer write section (about 1,400
instances) was not redone. The routed netlist's 6,884 hold buffers are
counted above instead.
