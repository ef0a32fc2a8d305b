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

================================ ======================================================================================================= =======================================================
Check                            Bad input                                                                                               Outcome
================================ ======================================================================================================= =======================================================
Floorplan check                  Placed DEF with the macro of beam 2 turned to R0                                                        Exit 1, FAIL macro beam 2 R0, pins west
Floorplan check                  No layout                                                                                               Exit 2, the check could not run
Constraint names check           Stage log with a timer warning of a port that is not found                                              Exit 1, FAIL constraints name objects that do not exist
Constraint names check           Missing log                                                                                             Exit 2
Supply pin check                 Placed database with one tap cell's VDD pin taken off its net                                           Error, 1 supply pins are on no net
Unconstrained endpoint gate      Placed database before the scan chains are stitched                                                     Error, the 16,270 SI pins are unconstrained
Divider and reset test           A wrong expected edge (+rise_edge=5)                                                                    TEST FAIL and exit 1, in both simulators
Model cross-check                A wrong sine table value in the model                                                                   Fails
Equivalence jobs                 Netlist with one gate changed                                                                           Exit 2, no pass
Synthesis script stops           SLVT share of 25% or more, a flop without a scan twin, fewer than three clocks                          Each stops the run
Scan shift                       Netlist with a flop skipped in chain 3, chain 5's output gate made NAND2 and an SI of chain 9 tied to 0 Three chains fail, with the length and inversion seen
Scan shift                       Chain list that does not parse, or that misses a flop                                                   Fails as does not parse, and 1 scan flop in no chain
Reset and sync netlist run       Restart logic changed so that the clocks rise at E3                                                     Fails, does not rise at E4
Reset and sync netlist run       m0_axis_tvalid driven unknown                                                                           Fails, m0_axis_tvalid is unknown
SLVT share                       Layout with RVT cells renamed SLVT                                                                      Fails at 68.18%
Clock slew                       Constraints with a 40 ps clock-path slew limit                                                          Fails, 68, 96 and 2 pins over
Clock insertion and skew         Unrouted DEF given as routed                                                                            Fails, holds no routed net
Sign-off verdict of make signoff A passing check with a pending row left in                                                              Fails
================================ ======================================================================================================= =======================================================
