.. ==========================================================================
.. bench_rev_b.rst    Testbench of revision B of hunan_pce8
.. ==========================================================================

================================
hunan_pce8 revision B testbench
================================

1 Design
========

Revision B of hunan_pce8 changes the uncorrectable flag of the output
beats. mN_axis_tuser[6] of a beat is 1 when a sample of that beat, or of
any earlier beat of the same group symbol, had an uncorrectable error, so
the flag of the beat with mN_axis_tlast at 1 tells whether the whole group
symbol is free of uncorrectable errors. The data, the other tag bits and
the order and timing of the beats are those of revision A, which the
hunan_pce interface document states in section 5. The testbench and
reference model of revision B are the locked ones with the patches
eco/testbench.patch and eco/model.patch applied, which make does in a copy
in build/hunan_pce8_b/source (the hunan_pce specification, section 15.7).
The locked files stay as they are. The copies keep their file, module and
package names (hunan_pce_tb and pce_model_pkg).

2 Differences from the locked testbench
=======================================

The differences are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Item
     - Locked testbench
     - Revision B testbench
   * - Files
     - tb/hunan_pce_tb.sv, model/pce_model_pkg.sv
     - The same files in build/hunan_pce8_b/source, patched by
       eco/testbench.patch and eco/model.patch
   * - Expected tuser[6] of beat b
     - Uncorrectable flags of the four samples of beat b, ORed
     - The same, ORed with the expected tuser[6] of beat b - 1 of the same
       group symbol. Beat 0 has only its own samples.
   * - Expected data, tuser[5], other tag bits, tlast, order and timing
     - From the model and the bench's checks
     - Unchanged
   * - Runs in the design file
     - Twelve
     - The same twelve, with +sticky added to the ecc run
   * - Runs of the held flag
     - None
     - ue_early, ue_late and ue_successive, each alone, and all three after
       the ecc run with +sticky
   * - Case counts
     - None
     - Eleven cases counted for each output. A run of the held flag fails
       when it does not reach a case that it is built for.
   * - Code changed in the copy
     - --
     - The banner and header comment, one call for each checked beat to
       count its cases, a bit for each output that marks a beat that
       waited, and the +sticky branch at the end of the ecc run

Sign-off takes twelve runs at most, and the locked testbench has twelve,
so the runs of the held flag follow the ecc run in one simulation instead
of taking three more. The ecc run's own part is the locked ecc run draw for
draw, because the random generator is seeded from the seed and the test
name, which +sticky leaves as they are. The extra testbench injects no
errors, so its expected flags are the same under both rules and it keeps
the locked model.

3 Runs of the held flag
=======================

Errors are placed with the error-injection command of the input stream,
as the ecc run does, on sample 0 of the chosen beats. Double errors and
triple errors whose syndrome lies above 38 are used in turn, so both ways
of flagging an uncorrectable error are exercised. Which output serves a
group symbol is free, so every group symbol of a run carries its case and
the counts show that each output met it. The runs are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Run
     - Errors
     - Outputs stalled
     - Cases to be reached
   * - ue_early
     - Beat 0 of every group symbol of every beam, in lane 0 of groups 0
       and 1 and lane 3 of group 2, and in later beats of other groups. A
       corrected error in beat 2 of group 0.
     - 1 (ready 60%), 3 (bursts)
     - Flag from beat 0 and beats held by an earlier flag on every output,
       flagged beats that waited on outputs 1 and 3
   * - ue_late
     - Beat 254 or 255 of group 0 (offset 0) and beat 253, 254 or 255 of
       group 1 (offset 1), whose last sample is flagged alone in one symbol
       of three, with a corrected error in beat 255 of group 0. Beat 126,
       127 or 128 of group 2 (offset 512, even beams).
     - All (ready 40 to 55%)
     - Flag on the last beat alone, flag from a middle beat held to the
       last, and a flagged last beat that waited, on every output
   * - ue_successive
     - Five back-to-back symbols of every beam, two in five without an
       error and the rest with one at beat 0, beat 255 or a beat between.
       Then rst_core_n and rst_d4_n, each for 60 cycles while a flagged
       group symbol runs, followed by a symbol clean at its start.
     - 1 (ready 75%), 2 (bursts)
     - A clean beat 0 after a flagged group symbol, flagged after clean
       and flagged after flagged, on every output. A clean beat 0 on the
       clk_d4 edge after a flagged last beat on outputs 0 and 3. A clean
       beat 0 after a cut flagged group symbol, twice.
   * - ecc +sticky
     - The ecc run, then ue_early, ue_late and ue_successive
     - As in each
     - As in each

4 Results on revision A
=======================

Every run was made on the RTL of release 1.2 (revision A, last changed in
commit 05bbc7e) with PCE_NUM_BEAMS defined as 8, in the project's simulator and in Verilator,
which sign-off uses. Both gave the same result and the same first failure
line for every run. Revision A sets the flag of a beat from its own samples
alone, so every run whose expected tuser[6] holds past an errored beat
fails. The results are given in the following table, with the flags as
{tuser[6], tuser[5]}.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Run
     - Result
     - First failure
   * - workload, slots, realtime, longcp, stall, early, resets,
       resetmin +seed=1, wrap
     - pass
     - None. The output is that of the locked testbench, line for line.
   * - ecc, ecc +sticky
     - fail
     - output 0: beam 4 group 0 symbol 0 beat 1 has error flags 01,
       expected 11
   * - random +seed=2
     - fail
     - output 1: beam 0 group 2 symbol 0 beat 40 has error flags 00,
       expected 10
   * - random +seed=3
     - fail
     - output 1: beam 0 group 1 symbol 1 beat 234 has error flags 00,
       expected 10
   * - ue_early
     - fail
     - output 0: beam 7 group 0 symbol 0 beat 1 has error flags 00,
       expected 10
   * - ue_late
     - fail
     - output 1: beam 2 group 0 symbol 0 beat 255 has error flags 00,
       expected 10
   * - ue_successive
     - fail
     - output 0: beam 3 group 2 symbol 0 beat 253 has error flags 00,
       expected 10

Note that the ecc run and both random runs are locked runs whose
expectations change with revision B. They fail on revision A as the runs
of the held flag do, and a revision B design file can't keep the locked
testbench as its bench.

5 Design file
=============

The bench section of the revision B design file holds the following files
and runs. The files are those of the patched copy, which make writes
before anything reads them.

.. code-block:: json

   "top": "hunan_pce_tb",
   "files": ["build/hunan_pce8_b/source/model/pce_model_pkg.sv",
             "build/hunan_pce8_b/source/tb/hunan_pce_tb.sv"],
   "plusargs": [
     "+test=workload",
     "+test=slots",
     "+test=realtime",
     "+test=longcp",
     "+test=ecc +sticky",
     "+test=stall",
     "+test=early",
     "+test=resets",
     "+test=resetmin +seed=1",
     "+test=random +seed=2",
     "+test=random +seed=3",
     "+test=wrap"
   ]
