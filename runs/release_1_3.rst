Release 1.3
===========

Release 1.3 is the 100 MHz speed grade on the layout that also signs off the
83.33 MHz grade. It is not recorded yet. The recorded run is to be one
uninterrupted `make signoff SIGNOFF_FLAGS=--record` of a single commit, from
a clean clone into an empty build folder with the locked files beside it,
and with both configurations in it. The development runs below find the
faults first. No run so far is a candidate for the record.

Attempts
--------

=====================  ========  ==============================================  ==========================================
run                    commit    what it did                                     how it ended
=====================  ========  ==============================================  ==========================================
release 1.2's RTL at   8bc3f86   synthesis, placement and the tree stage with    stopped by hand in detailed routing: the
10 ns                            its repair against the 100 MHz constraints      measurement was complete
                                 (runs/speed_grade.rst)
development run 1      23b02df   `make signoff SIGNOFF_FLAGS=--record` in a      stopped itself at 21:24 in the slew stage
                                 clean clone, 12 threads, from 19:18: synthesis  (5_3_5) with DRT-0352: test_mode's net to
                                 to the opens stage                              the 520 gate copies' test enables had no
                                                                                 buffer (40 ns of slew)
development run 2      4c51ddd   the same clone pulled to the repair fix, 14     stopped itself at 23:02 in the slew
                                 threads, from 21:32: every stage from the       stage's first antenna round with DRT-0352
                                 floorplan (synthesis unchanged) to the opens    (congested route guides)
                                 stage
=====================  ========  ==============================================  ==========================================

Both development runs' figures up to their stops are in
runs/speed_grade.rst and the runs table. Its flow inputs other than the configurations and the
checks equal those of every later commit up to 4c51ddd, which changed
flow/load.tcl and the repair stages.

What stays to be done for the release: a development run that reaches the
final layout with both sign-off runs passing, the project's own checks on
it at both grades, power by unit at 10 ns (`make power-breakdown`), the
worst setup and hold excerpts of each grade, the layout picture, a CI
rehearsal of the recorded commit, and then the recorded run.
