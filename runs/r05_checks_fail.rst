.. ==========================================================================
.. r05_checks_fail.rst    The project's own checks on bad inputs
.. ==========================================================================

=========================================
r05 Own checks seen to fail on bad inputs
=========================================

Each check that the project writes was run once on an input made bad on
purpose, and was seen to fail as listed in the following table. The
floorplan check is scripts/check_floorplan.tcl, the constraint names check
scripts/check_constraint_names.sh and the supply pin check
scripts/check_supplies.tcl. The bad
inputs were made in the build folder and are not kept.

=========================== ============================================================================== =======================================================
Check                       Bad input                                                                      Outcome
=========================== ============================================================================== =======================================================
Floorplan check             Placed DEF with the macro of beam 2 turned to R0                               Exit 1, FAIL macro beam 2 R0, pins west
Floorplan check             No layout                                                                      Exit 2, the check could not run
Constraint names check      Stage log with a timer warning of a port that is not found                     Exit 1, FAIL constraints name objects that do not exist
Constraint names check      Missing log                                                                    Exit 2
Supply pin check            Placed database with one tap cell's VDD pin taken off its net                  Error, 1 supply pins are on no net
Unconstrained endpoint gate Placed database before the scan chains are stitched                            Error, the 16,270 SI pins are unconstrained
Divider and reset test      A wrong expected edge (+rise_edge=5)                                           TEST FAIL and exit 1, in both simulators
Model cross-check           A wrong sine table value in the model                                          Fails
Equivalence jobs            Netlist with one gate changed                                                  Exit 2, no pass
Synthesis script stops      SLVT share of 25% or more, a flop without a scan twin, fewer than three clocks Each stops the run
=========================== ============================================================================== =======================================================
