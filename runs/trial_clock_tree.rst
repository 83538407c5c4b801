Trial clock tree
================

A trial tree was built with the stock tree builder on the LANES 3 placement
(``flow/trial_cts.tcl``: clock wires estimated on met3, clkbuf_4, clkbuf_8 and
clkbuf_16, sink clustering) and measured in mode hr with
``scripts/clock_insertion.tcl``, which reads the latency of clk_acq from the
clk_hr pin to every register and macro clock pin at each corner, with the 5%
derate and placement parasitics.

=======  ==================  =========  ==================  =========
corner   trial 1 insertion   skew       trial 2 insertion   skew
=======  ==================  =========  ==================  =========
ss       6.283 to 11.097 ns  4.814 ns   5.748 to 8.263 ns   2.515 ns
ff       3.675 to 7.761 ns   4.086 ns   2.630 to 4.412 ns   1.782 ns
=======  ==================  =========  ==================  =========

Both miss the limits of 3.5 ns and 0.6 ns (3.3 ns for a trial tree). In the
first trial the reports show three causes:

- The tree builder moved the core clock gate and u_rate_mux.u_scan_merge
  1.7 mm east, to the centroid of their sinks, so u_rate_mux.u_scan_rate
  drove 0.305 pF with a slew of 1.28 ns and clk_acq left the mux 2.85 ns after
  the pin.
- The builder balanced the five ungated clk_acq sinks (the output valids,
  clock_resumed and the reset synchronizer) against the gated core tree by
  chaining 18 clkbuf_16 delay buffers (about 0.21 ns each) in front of them::

     2    0.084    0.590    1.204    2.846 ^ u_rate_mux.u_scan_merge.u_cell/Y (sky130_fd_sc_hd__nand2_4)
     1    0.009    0.061    0.447    3.293 ^ delaybuf_7_clk_hr/X (sky130_fd_sc_hd__clkbuf_16)
     ...
     1    0.010    0.054    0.210    7.073 ^ clkbuf_regs_1_clk_hr/X (sky130_fd_sc_hd__clkbuf_16)

- The gated tree of 13,896 flops and 12 macro clock pins spreads from 5.3 to
  8.3 ns of network latency at ss across the 2.8 mm die, with no trunk.

For the second trial ``flow/trial_cts.tcl`` holds the mux cells and the core
clock gate in place (FIRM) before the tree is built. clk_acq then leaves the
mux 0.35 to 1.05 ns after the pin, as the plan estimates, and the remaining
insertion is the gated tree itself: 4.7 to 7.7 ns of network latency at ss
from the gate at the west edge to sinks up to 2.8 mm away.

A third trial with the same held cells, clkbuf_8 and clkbuf_16 only, sink
clusters of 20 within 60 um and a buffer every 250 um gave 6.106 to 8.731 ns
and 2.625 ns of skew at ss, no better, so the stock builder's settings are not
the cause and were not swept further.

The plan's designed tree (a met3 trunk east along the central channel with
large buffers, the mux beside the west clock pins, leaves in two levels) is
not built yet, and the floorplan has not been revised against this result.
Setup slack after the first trial tree is 0.34 ns in clk_acq and -3.88 ns in
the gated-clock group at ss.

The measurement script is seen to fail on both trees. It has not yet been seen
to pass, since no tree meets the budget.
