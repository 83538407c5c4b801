Release 1.1
===========

Release 1.1 is release 1.0 with the faded ECO (m_axis_tuser bit 19,
Shaula-ACQ ECO faded), recorded from one run of `make signoff
SIGNOFF_FLAGS=--record` at commit 1ab5431 in a clean clone with the locked
limits beside it and 12 threads.

The clone was made at commit 709fdf3 into an empty build folder, and `make
views-handoff` rebuilt release 1.0 from it in 1 hour 49 minutes. The clone was
then brought to commit 2bef4fd and `make signoff SIGNOFF_FLAGS=--record`
started. No file that a stage of release 1.0 reads differs between 709fdf3
and the later commits, so make redid none of them. That run was stopped 10
minutes in, during release 1.0's sign-off run, when a development build of
the ECO on the sixth pass's database showed 0.50 ns of slew at ss on one of
the ECO's nets (runs/eco_faded.rst). The fix (commit 1ab5431) changed only
flow/eco_faded.tcl, which no stage had run yet in the clone, and the ECO
plan's cell table, and `make
signoff SIGNOFF_FLAGS=--record` then ran once from start to end at 1ab5431,
with no stage edited while it ran, from 03:25 to 05:29 (2 hours 4 minutes).

What the run did
----------------

=============================================  =================================================
step                                           outcome
=============================================  =================================================
signoff run, release 1.0 (shaula_acq)          SIGNOFF PASS, 29 passed, figures equal to the
                                               sixth pass's (runs/signoff.csv)
own checks on release 1.0's netlist            as release 1.0: all pass but the two
                                               ``--exact-periods`` runs
write enable copies, timeline probe (RTL)      pass, both planted faults caught; timeline as the
                                               specification's table
ECO: patched source, synthesis, ECO stage,     17 cells added, tie cell removed, 34 nets
final, GDS, views, flow/eco_faded_check.tcl    connected, 0 router and antenna violations; views
                                               12 of 12; check passed at ss and ff
signoff run, ECO (shaula_acq-faded)            SIGNOFF PASS, 30 passed (frozen 7 of 7, goals 11
                                               of 11)
own checks on the ECO's netlist                all pass but the two ``--exact-periods`` runs,
                                               with figures equal to release 1.0's; the
                                               insertion run was stopped (below)
=============================================  =================================================

runs/reports/signoff_release_1_1.txt gives both sign-off runs, and
runs/signoff.csv now holds the ECO configuration's figures beside release
1.0's, which the run wrote again unchanged.

The make target exits 1 because of the ``--exact-periods`` runs, on both
netlists, as on release 1.0, and because of one fault of the Makefile that
the run found. The own checks' clock-insertion sub-make, run in the ECO's
folder, was not told that the ECO's final database is up to date (make
passes no -o to an inner make), so it started the whole flow there from the
ECO's synthesis. It was stopped 25 s in, during global placement, before it
wrote any file that the ECO or its checks read (it left 2_1_floorplan.odb,
2_2_power.odb and 2_floorplan.odb in the ECO's folder). The insertion figures
of the ECO's layout come from the same run's view step, which times the same
database with the same script and had told make not to remake it
(logs/final_insertion_*.log in the ECO's folder, 04:33 to 04:37). Commit
30b7be6 passes -o to that sub-make too, and the insertion run alone, at
30b7be6 on the same ECO database in the same clone, then gave the same
figures (hr 3.080 ns and lr 3.164 ns at ss, skew 0.446 ns). The own checks
after it ran to their end.

Targets
-------

============================================  ==========================  ==============================================
target                                        limit                       release 1.1 (release 1.0 where it differs)
============================================  ==========================  ==============================================
throughput                                    1.0 sample per cycle        1.0
latency, hr and lr                            2,056 cycles, spread 0      2,056 and 2,056 on the patched RTL; sign-off
                                                                          gatesim 24 of 24 on the ECO's netlist
bench                                         every run passes            17 of 17 (12 runs, faded checked in each)
coverage                                      90% lines and branches      98.9% and 99.0%
mutants                                       85% of all, 70% control     29 of 30, 17 of 20 (release 1.0: the same)
clock insertion, every mode and corner        3.5 ns                      3.164 ns at worst (lr, ss), as release 1.0
clock skew                                    0.6 ns                      0.446 ns (ss), as release 1.0
narrowest clk_acq and clk_core phase,         6.0 ns                      5.986 ns (clk_core, ff) and 5.987 ns (clk_acq,
clk_hr at exactly 12.000 ns                                               ff): missed, as release 1.0
the same, clk_hr at 12.033 ns                 6.0 ns                      6.002 ns at ff
rate switch settle                            8 clk_lr cycles             7.01 at ss, 7.00 at ff
setup and hold, hr, lr and shift              no negative slack           +0.123 ns setup (ss), +0.054 ns hold (ff)
slew and capacitance                          0.5 ns and Liberty limits   met at every corner, 28 of 28
DRC and LVS                                   clean                       DRC and LVS pass
equivalence                                   every register              equiv 6 of 6 with the patched RTL's synthesis,
                                                                          rtl 7 of 7
[frozen] against release 1.0                  ports, pins, order,         7 of 7: 17 cells added, the tie cell removed,
                                              outline, placement, tree    0 moved, 0 resized, 41 nets routed again
scan chains, reset_x, scan exit               pass                        8 chains flush, no X after reset, scan exit pass
outline                                       5,382,400 um2               5,382,379 um2
size                                          38,000 cells planned        94,518 cells synthesized from the patched RTL
                                                                          (release 1.0: 94,699), 116,805 placed
hand-off views                                match the layout            12 of 12 views pass scripts/check_views.py
============================================  ==========================  ==============================================

What is signed off and what stays open
--------------------------------------

The sign-off command's runs on both configurations ended SIGNOFF PASS. The
design is still not signed off, because the project's own rate-switch
simulation with the pin clocks at exactly 12.000 ns and 25.000 ns misses the
6.0 ns phase, on release 1.1's netlist as on release 1.0's. `signoff run
--release` was not run.

Open, as listed in the README:

- The 6.0 ns phase at a pin clock of exactly 12.000 ns.
- The scan chain tail to scan_out[0], release 1.0's worst setup path, and
  the tree stage's branch round both macro rows, both left for the next
  rebuild of the base.
- Mutant survivors (README). The ECO configuration's draw differs from
  release 1.0's and has survivor 96 (search_control, next_rate's update with
  the state term stuck at 1), argued equivalent in the README, in place of
  111.
- The size, 2.5 times the planned cell count at LANES 3.

Continuous integration
----------------------

`bash .ci/run` from a clean clone of commit 30b7be6 with an empty HOME, and
without the locked limits beside it (so lock was not applicable), passed in
984 s. The ECO's patched source, model tests (54 passed) and `signoff run
signoff/shaula_acq_faded.toml --only lock,design,bench` ran in the bench
branch, which ended six minutes before the flow through global placement.
Later commits change only records and documents. A rehearsal at 2bef4fd,
while the recorded run and a development build shared the machine, passed
in 1,278 s.
