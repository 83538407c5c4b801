Tree trial with clock gates
===========================

The clock tree stage was tried with gates before the gated RTL went into a
full run. ``make tree-trial TRIAL_PLACE=...`` took release 1.1's placed
database (3_place.odb of the recorded run at commit 1ab5431) and put two
stand-in gates on it (scripts/tree_trial_gates.tcl), each an sdlclkp_4 on the
core clock with the test_mode pin on its test enable:

========================= ========= ==============================================================
gate                      registers registers moved behind it
========================= ========= ==============================================================
u_search_gate.u_cell      3,303     search lanes, frequency estimator, search datapath registers
u_live_gate.u_cell        7,190     correlator and repetition combiner
========================= ========= ==============================================================

The stand-ins take the registers by name, so they cover the same units as the
RTL's gates but not exactly its register split. The tree stage (flow/cts.tcl)
then built the tree, and the repair stage's trim (flow/cts_trim.tcl) ran
alone on it (scripts/tree_trial_trim.tcl). Insertion and skew come from
scripts/clock_insertion.tcl at ss on placement parasitics, in hr and lr.

Tree
----

The correlator and combiner lie in the west, so their eight columns hang from
the west branch, and each column's gate stands in place of the padding buffer
ahead of its root (8 gates). The search registers lie east of the first spine
segment, where a column has no padding stage, so each of their four columns
ends in leaf gates in place of the last two inverters (256 gates, 3 to 22
registers each). The 3,616 ungated loads get eight columns of their own. Five
tree nets that reached both edge channels were split by channel in the tree
stage.

Result
------

=============================== ============== ============ ============ ============
tree                            insertion, hr  insertion, lr skew, hr    skew, lr
=============================== ============== ============ ============ ============
release 1.1's tree, no gates    3.067 ns       3.130 ns     0.373 ns     0.373 ns
gated, as built                 3.206 ns       3.271 ns     0.522 ns     0.540 ns
gated, after the trim           3.157 ns       3.218 ns     0.467 ns     0.463 ns
=============================== ============== ============ ============ ============

The first row is flow/cts.tcl as of commit 1ab5431 run on the same placement
in a scratch folder, with the same insertion script; that run is not a make
target. The limits
are 3.5 ns and 0.6 ns. On release 1.1's own run, routing and extraction added
0.034 ns of insertion and 0.073 ns of skew to the placed figures (3.164 and
0.446 ns in lr at ss on the final layout), so the trimmed gated tree is
expected near 3.25 ns and 0.54 ns after routing. That is inside both limits
but with only 0.06 ns of skew to spare.

After the trim, the earliest pins are the delay banks' write copies in the
edge channels (bank_write_data), whose split branches carry fewer loads than
before, and the latest are the frequency estimator's lag sums behind the
east leaf gates. The trim only resizes the west padding stages, the east
column roots, the channel branch heads and the ungated chain's delay cell,
and here it changed two of them (the west ungated column's padding buffer to
a clkbuf_4, the ungated chain's delay cell to a clkdlybuf4s50_2) and left the
channel heads at their size.

Not done here: tt and ff, routed parasitics, and the gated RTL's own
placement, which the full run gives.

Gate phase
----------

In this trial each west column's gate stood behind the west branch's single
inverter, so it saw clk_core in antiphase (design review G2). The tree stage
now builds the west branch with two inverters and puts the gate in place of
an in-phase padding buffer, and it checks every gate's phase. A scratch run
of the same trial with that structure (before `make tree-trial` was run again)
read 3.182 ns (hr) and 3.245 ns (lr) of insertion and 0.529 ns of skew at ss
as built, which the trim of that time did not change. The routed figures of
the in-phase tree on the gated RTL's own placement are in
runs/gated_pass1.rst (run B: 3.295 ns and 0.488 ns in lr at ss).
