Netlist results
===============

Both results come from the fifth pass's final routed netlist
(handoff/shaula_acq.v of the clean run at commit dda0945, slew ECO from
a8c73d3, hold stage after it from 4e29409), run by the signoff target of
`make signoff SIGNOFF_FLAGS=--record`.

Rate switches with SDF
----------------------

tests/clock_mux/run_switches.py takes the rate mux's 382 cells from the
netlist and their delays from the hand-off SDF (max at ss, min at ff, no cell
without an entry). Seed 1 runs clk_hr at 12.033 ns and clk_lr at 25.040 ns
from unrelated phases, with 178 rate_low events, 61 reversals shorter than a
switch and 33 clk_rst_n pulses at random phases, 14 of them shorter than the
minimum. The mux flops start unknown.

======  ==============================  ==============================  ==============  ============
corner  clk_acq narrowest high / low    clk_core narrowest high / low   worst settle    verdict
======  ==============================  ==============================  ==============  ============
ss      6.001 ns / 6.032 ns             6.007 ns / 6.026 ns             7.01 clk_lr     12 of 12
ff      6.004 ns / 6.029 ns             6.001 ns / 6.032 ns             7.00 clk_lr     12 of 12
======  ==============================  ==============================  ==============  ============

Every check passes at both corners: 200 switches, gates exclusive, every stop
warned, clk_core held back at all 242 stops, no unknown, every switch
completed, scan clock and selection right, and no pulse under 6.0 ns. The
settle limit of eight clk_lr cycles from the rate_low pin holds (97 switches
timed from the pin at each corner).

The margin is thin. The pin clock's half period is 6.0165 ns, and the mux
takes 15.5 ps off the high phase of clk_acq at ss and 15.5 ps off the high
phase of clk_core at ff, so 1 ps is left in both. On a pin clock of exactly
12.000 ns at 50% the same netlist would give about 5.985 ns. The fourth pass,
with every mux NAND3 a nand3_4, took 34 ps off clk_acq at ss and missed by
18 ps (5.982 ns high, 5.991 ns low on clk_core); the tree stage now sizes the
clk_acq merge and the core gates for their loads (specification, Rate mux).

Latency
-------

scripts/latency_figures.py reads the bench's runs on the RTL from the sign-off
run: 2,056 cycles in hr and in lr, a spread of zero, against at most 2,056
and equal. On the final netlist, sign-off's gate-level simulation runs the
same bench without delays: all 48 runs (twelve tests from three random starts
and from all ones) print ``FIGURE latency_cycles 2056``, the low_rate runs
among them.
