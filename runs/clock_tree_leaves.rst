Clock tree leaves and mux inputs
================================

The second full pass started from a new synthesis (arrays mapped to flip-flops
as they are read), so its placement differs from the first. On that placement
the designed tree of flow/cts.tcl at commit b23cd13 was measured as it stood,
then with each change, by scripts/clock_insertion.tcl at ss_100C_1v60 in mode hr
and by the worst clock slew at the register and macro clock pins at
tt_025C_1v80, both with placement parasitics and one corner loaded.

Cause
-----

Sign-off had read 89 clock pins over 150 ps at tt on the first routed layout,
the worst 288 ps at u_delay.span_valid[1664]. The longest leaf nets of the
tree had 27 or 28 loads and 700 to 776 um of half-perimeter::

    clock_core_net_365 27 776 clock_core_365:sky130_fd_sc_hd__clkinv_16
    clock_core_net_506 28 765 clock_core_506:sky130_fd_sc_hd__clkinv_16

The leaves are cut by count along the longer axis, so a leaf whose loads lie
on both sides of an SRAM carries the wire across it. Sign-off's tree check
also failed because clk_hr and clk_lr drove the rate mux's synchronizer flops,
placed about 450 um east of the pins, with no cell between.

Variants
--------

=========================================  =========  =====  ====================
tree                                       insertion  skew   pins over 150 ps, tt
=========================================  =========  =====  ====================
as at b23cd13                              4.038      0.931  92 (worst 198 ps)
mux inputs on inverters                    4.228      0.931  92
every level cut at gaps over 60 um         5.008      1.699  3,052
leaves over 250 um cut at their widest     4.186      0.891  0 (worst 132 ps)
gap, and mux inputs
the same, two delay cells on the ungated   4.836      1.307  0
chain
the same, delay cell and two buffers       4.233      0.734  0
the same, delay cell and one buffer        4.186      0.689  0
=========================================  =========  =====  ====================

Insertion and skew are in ns at ss. Cutting every level at its gaps left the
upper levels unbalanced, so only the leaves are cut. The mux inputs cost 0.19
ns of insertion: an inverter at each pin feeds one beside the gate latch and
merge gate, which must see the same edge, and a leaf among the synchronizer
flops. The ungated loads (the output valids, clock_resumed and the reset
synchronizer) arrived 0.9 ns early with one delay cell and 0.65 ns late with
two, so a buffer after the delay cell trims their chain.

Result
------

The last row is the committed tree. Clock slew at tt is met on the placed tree
and the synchronizers have a tree of their own. Insertion at ss is 4.19 ns
against the 3.5 ns limit, 0.34 ns more than the first pass measured on its own
placement (3.85 ns), and skew is 0.69 ns against 0.6 ns. Skew among the gated
core loads alone is about 0.69 ns, so trimming the ungated chain further gains
nothing. The tree was not measured at ff in these variants.
