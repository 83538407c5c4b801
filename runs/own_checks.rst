Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and failed.

=================================  ===========================================  ==========================================
check                              bad input                                    what it printed
=================================  ===========================================  ==========================================
tests/clock_mux/run_switches.py    a copy of the mux whose low-rate side opens  ``clock_mux: 12 passed, 8 failed``
                                   without waiting for the acknowledge          (gates overlapped, 0.029 ns low pulse)
scripts/check_floorplan.py         a placement whose scan chains were not yet   ``FAIL  0 scan chains start at scan_in,
                                   joined to scan_in                            8 expected``
flow/check.tcl                     a database with two overlapping macros and   the overlap and the open supply pin,
                                   a disconnected VPWR pin                      exit 1
scripts/clock_insertion.tcl        the stock trial trees                        ``insertion 5.748 to 8.263 ns (limit
                                                                                3.5) ... FAIL``
tests/test_model.py                DETECT_OFFSET 41, a tie rule of ``>=``, a    the matching test failed in each case
                                   fixed centre of 1020, idle lanes searched
=================================  ===========================================  ==========================================

The copies with the faults were made outside the repository and are not
kept. scripts/clock_insertion.tcl has not yet been seen to pass, because no
tree meets the budget.
