Release 1.0
===========

Release 1.0 was not made. The release run is the fifth pass: `make
views-handoff` and then `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout into an empty build folder, started at commit dda0945. Its slew ECO
stage came from commit a8c73d3, which the run picked up when it reached that
stage. The first sign-off run on its layout ended SIGNOFF FAIL on output hold
at ff (runs/reports/signoff_pass5.txt), so a hold stage after the slew ECO was
added (commit 4e29409), and `make signoff SIGNOFF_FLAGS=--record` in the same
folder rebuilt from the slew ECO's database onward. That run ended SIGNOFF
OPEN, with 27 checks passed and electrical open on the pending list
(runs/reports/signoff_pass5_final.txt, runs/signoff.csv). It is not SIGNOFF
PASS, so `signoff run --release` was not run and the design is not signed off.
runs/runs.rst gives the run's course.

Targets
-------

============================================  ==========================  ==============================================
target                                        limit                       fifth pass
============================================  ==========================  ==============================================
throughput                                    1.0 sample per cycle        1.0
latency, hr and lr                            2,056 cycles, spread 0      2,056 and 2,056 on the RTL; 2,056 in 48 of 48
                                                                          gate-level runs on the final netlist
clock insertion, every mode and corner        3.5 ns                      3.230 ns at worst (lr, ss)
clock skew                                    0.6 ns                      0.467 ns at worst (ss)
narrowest clk_acq and clk_core phase          6.0 ns                      6.001 ns at ss and at ff (clk_hr 12.033 ns)
rate switch settle                            8 clk_lr cycles             7.01 at ss, 7.00 at ff
setup and hold, hr, lr and shift              no negative slack           +0.155 ns setup (ss), +0.078 ns hold (ff)
slew                                          0.5 ns and Liberty limits   60 pins over at ss, worst 0.575 ns (missed);
                                                                          tt and ff met
DRC and LVS                                   clean                       DRC and LVS pass
register equivalence with the RTL             every register              rtl passes, 7 of 7 items
outline                                       5,382,400 um2               5,382,379 um2
size                                          38,000 cells planned        94,790 cells
hand-off views                                match the layout            12 of 12 views pass scripts/check_views.py
============================================  ==========================  ==============================================

What stays open
---------------

- Slew at ss, 60 pins up to 0.575 ns, on long nets loaded with antenna
  diodes (runs/slew_closure.rst gives the attempts and the cause left).
- The 6.0 ns phase holds with 1 ps to spare at the simulation's 12.033 ns
  clock, and would not at exactly 12.000 ns.
- The size, 2.5 times the planned cell count at LANES 3.
