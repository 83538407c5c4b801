Release 1.0
===========

Release 1.0 was not made. The release run is the fourth pass: `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout into an empty build folder, on
the layout of commit e6ff768, then a slew ECO on it (commit 5d5a251;
runs/runs.rst gives its restarts and the hand start of the sign-off runs after
the view check stopped make). The first sign-off run ended SIGNOFF FAIL on rtl
and slew; the second, on the layout with the ECO, ended SIGNOFF OPEN, with 26
checks passed and rtl and electrical open on the pending list. Neither is
SIGNOFF PASS, so `signoff run --release` was not run and the design is not
signed off.

Targets
-------

============================================  ==========================  ==============================================
target                                        limit                       fourth pass
============================================  ==========================  ==============================================
throughput                                    1.0 sample per cycle        1.0
latency, hr and lr                            2,056 cycles, spread 0      2,056 and 2,056 on the RTL; 2,056 in 48 of 48
                                                                          gate-level runs on the final netlist
clock insertion, every mode and corner        3.5 ns                      3.154 ns at worst (lr, ss)
clock skew                                    0.6 ns                      0.551 ns at worst (ss)
narrowest clk_acq and clk_core phase          6.0 ns                      5.982 ns at ss (missed), 6.001 ns at ff
rate switch settle                            8 clk_lr cycles             met at ss and ff
setup and hold, hr, lr and shift              no negative slack           +0.078 ns setup (ss), +0.054 ns hold (ff)
slew                                          0.5 ns and Liberty limits   87 pins over at ss (missed), tt and ff met
DRC and LVS                                   clean                       DRC and LVS pass
register equivalence with the RTL             every register              ports, outputs, clocks, resets, macros and the next states of 13,334 of 14,171 registers proved; the random runs find 306 differences, all at cycle 0 (listed)
outline                                       5,382,400 um2               5,382,379 um2
size                                          38,000 cells planned        95,021 cells
hand-off views                                match the layout            models' clock insertion 5% low (missed)
============================================  ==========================  ==============================================

What stays open
---------------

- Slew at ss, 87 pins up to 0.626 ns, antenna diodes on nets into the SRAM
  pin buffers that flow/eco_slew.tcl leaves alone (it repaired the other 40
  pins and the five at tt).
- rtl: the random runs find 306 differences at cycle 0 in search-lane sums
  fed by the listed retimed ROM lookups; every register's next state is
  otherwise proved or matched.
- The 6.0 ns phase at ss, 18 ps short in the routed netlist simulation with
  SDF. It needs the rise and fall delays of the two NAND3 stages balanced, an
  RTL change after the freeze.
- The hand-off models' clock insertion, 5.2% below the insertion script's
  figure, which the view check rejects. The integration notes give the
  script's table for balancing.
- The size, 2.5 times the planned cell count at LANES 3.
