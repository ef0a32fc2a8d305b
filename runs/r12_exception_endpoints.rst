.. ==========================================================================
.. r12_exception_endpoints.rst    Registers under the multicycle paths
.. ==========================================================================

==========================================
r12 Registers under the multicycle paths
==========================================

The func constraints set both multicycle exceptions from clock to clock
(clk_d2 to clk_core, setup 2 and hold 1 at the end, and clk_core to clk_d4,
setup 3 and hold 2 at the start), so they cover every path between those
clocks. The RTL assertions cover the register groups that specification
section 12.1 named, and nothing showed that those groups were every
startpoint and endpoint of the exceptions. This run adds a check for it,
runs it on the routed layout and plants a fault that the testbench must
catch.

1 Check
=======

Section 12.1 now holds a table of every register at either end of the two
exceptions, with the enable that limits when it changes or is taken and
the assertion that backs it. ``scripts/check_exceptions.tcl`` (``make
check-exceptions``, part of ``make signoff``) reads that table from the
specification, finds every endpoint of each exception with one timed path
search and the fan-out of every register of the launching clock, finds the
startpoints in the fan-in of those endpoints, groups both by register and
fails on a register that the table does not name, on a row that matches no
register, on an exception without paths, on a path search that stops at
its limit and on an assertion label that the RTL does not hold. On the
final layout of the record run before release 1.0 it gave::

  Layout: build/pnr/final.def
  Constraints constraints/hunan_pce_func.sdc, register table of "Between the functional clocks" in doc/spec.rst, 13 rows
  PASS  clk_d2 to clk_core     606 endpoints and 4848 startpoints in 25 registers (setup 2 -end, hold 1 -end)
  PASS  clk_core to clk_d4     564 endpoints and 2206 startpoints in 14 registers (setup 3 -start, hold 2 -start)

No scan path, core_phase register or clock gate enable lies on either
exception. The check was seen to fail on nine bad inputs, among them a
specification without the ``d2_seen`` row, a stale row, a row with four
cells, a wrong assertion label, an added multicycle without paths, a
missing layout, a search limit of 100 paths and a false path to a listed
register. The first of these gave::

  FAIL  clk_d2 to clk_core  606 endpoints ... in 24 registers (...); not in the table: capture u_resets.d2_seen

2 Finding
=========

Every register under the exceptions has an enable and an assertion, and
neither the RTL nor the constraints changed. The rule of section 4.3 was
stated too widely, however. Five write queue registers that read a queue
entry do not load only when core_phase is odd: buf_wdata, rec_set and
rec_dist load in every cycle, and rec_valid and slot_reference at a
launch. They use an entry only after the write pointer has published it in
an odd cycle, and the entry holds until it has been read ("entry steady
while read" in pce_write_queue), so every value they pass on has been
stable for at least two core cycles. In other cycles they may take an entry
while it changes, and that value is never used (buf_we and rec_valid are
0). Section 4.3 and the comment of the constraints now say so.

3 Fault
=======

``tests/faults/write_pointer_even_phase.patch``, marked as a deliberate
test bug, publishes each write queue's pointer in even core cycles, so that
published_pointer takes the clk_d2 write pointer in the cycle in which it
changes. In zero-delay simulation the samples still arrive intact, and only
the pointer assertion sees it. The sign-off configuration lists it under
[[fault]] with ``fails = "bench"``. In the record run the faults check
gave::

  PASS  faults       1 of 1 items passed, 125 s
  caught by bench:run/test=workload: %Error: pce_write_queue.sv:214: Assertion failed
    in hunan_pce_tb.dut.g_beam[3].u_write_queue: 'assert' failed.

The sign-off command's exceptions check notes the four multicycle lines
as needing the project's proof or assertion. The table of section 12.1
names the assertion of every register on them.

4 Not checked
=============

Startpoints are checked by register group, not bit by bit. Only labelled
assertions are looked up in the RTL; those named by their comment in
pce_write_queue and pce_context are not. The check reads the SS Liberty
files in func mode, which decides which paths exist but times none of
them. The bad-input copies were made by hand and are not kept.
