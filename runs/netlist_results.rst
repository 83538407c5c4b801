Netlist results
===============

Both results were run on the final routed netlist of the fourth pass with the
slew ECO (commit 5d5a251, handoff/shaula_acq.v), by the signoff target's
commands, started by hand after the view check had stopped make.

Rate switches with SDF
----------------------

tests/clock_mux/run_switches.py takes the rate mux's 382 cells from the
netlist and their delays from the hand-off SDF (max at ss, min at ff, no cell
without an entry). Seed 1 runs clk_hr at 12.033 ns and clk_lr at 25.040 ns
from unrelated phases, with 180 rate_low events, 62 reversals shorter than a
switch and 33 clk_rst_n pulses at random phases, 14 of them shorter than the
minimum. The mux flops start unknown.

=====  ==============================  ==============================  ==============  ============
corner clk_acq narrowest high / low    clk_core narrowest high / low   worst settle    verdict
=====  ==============================  ==============================  ==============  ============
ss     5.982 ns / 6.051 ns             6.042 ns / 5.991 ns             7.01 clk_lr     10 of 12
ff     6.009 ns / 6.024 ns             6.001 ns / 6.032 ns             7.00 clk_lr     12 of 12
=====  ==============================  ==============================  ==============  ============

At ss both pulse checks fail::

    narrowest_pulse        FAIL  6842 below 6.0 ns
    core_narrowest_pulse   FAIL  6596 below 6.0 ns
    rate_switch: 10 passed, 2 failed

Every other check passes at both corners: gates exclusive, every stop
warned, clk_core held back at all 242 stops, no unknown, every switch
completed, scan clock and selection right. The settle limit of eight clk_lr
cycles from the rate_low pin holds (98 switches timed at ss, 97 at ff).

The high phase of clk_acq is 18 ps short of 6.0 ns on a 12.033 ns period, so
the two NAND3 stages pass a rising edge 34 ps slower than a falling one at ss.
On a 12.0 ns clock the phase would be about 17 ps shorter still. The miss
stays listed; its fix is in the mux's cells, whose inputs and sizes set that
balance, which is an RTL change after the freeze.

Latency
-------

scripts/latency_figures.py reads the bench's runs on the RTL from the sign-off
run: 2,056 cycles in hr and in lr, a spread of zero, against at most 2,056
and equal. On the final netlist, sign-off's gate-level simulation runs the
same bench without delays: all 48 runs (twelve tests from three random starts
and from all ones) print ``FIGURE latency_cycles 2056``, the low_rate runs
among them.
