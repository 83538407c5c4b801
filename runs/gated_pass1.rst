First gated pass
================

The first full runs of release 1.2's gated RTL, in a development build folder
with 5 to 8 threads. Neither is a recorded run, and neither went through the
sign-off command.

Run A: the first tree
---------------------

Synthesis and placement at commit ba37d66 (the gated RTL of 3b0852d with the
tree stage of f98f1fa), repair from the tree on at dd706c3. Synthesis gave
94,581 cells. The chain tails ended 0 to 94 um from their scan_out buffers
(chain 0's on u_combiner.stored_energy[182][18], 94 um away).

The tree stage built eight clk_live columns, four clk_search columns and
eight clk_core columns, with 264 gates. Each west column gate stood in place
of the padding buffer behind an inverter, and so saw clk_core in antiphase;
design review G2 found this from the specification, and the gate phase check
(flow/gate_phase.tcl), written afterwards, fails on this run's tree with
"u_live_gate.u_cell sees clk_core through 1 inverters". The trim left the
placed arrivals between 2.582 and 3.107 ns at ss (0.525 ns of spread, no
derate).

============================= ==================================
stage                         result
============================= ==================================
tree repair at ss             setup +0.07 ns
hold at ff, hr then lr        -0.63 and -0.15 ns before repair, +0.10 ns after
global route at ss            -0.41 ns before repair, +0.06 ns after; hold +0.46 ns
detailed route                19 antenna nets repaired in the route stage
setup ECO at ss               -0.003 ns and 431 slew violations before, +0.132 ns and 10 after, 188 cells
============================= ==================================

The setup ECO first stopped with DPL-0033: a tie cell (_160363__2) that the
legalization had locked ended up against a new cell and failed its padding
check. The legalization now leaves tie cells free (commit 58089f3), and the
stage was run again from the routed database. The run was stopped after the
setup ECO to free cores for run B. runs/power.rst (First gated layout)
measures its power on that database: 126.43 mW on the workload.

Run B: the tree in phase
------------------------

The same placed database (3_place.odb of run A), with the tree stage of
af63871: the west branch inverts twice before the padding, so each column
gate stands in phase in place of a clkbuf_2, and every gate passed the phase
check. The trim's first two runs stopped on errors of its own (a register
named clock_resumed taken for a tree cell, then an empty list of untrimmed
pins), fixed at 58089f3 and aac5feb before this run's repair stage.

Run B's setup ECO stopped when the build disk filled (the stage's log ends in
the router's guide read), and the stage was started again from the routed
database with 14 threads. The same disk-full stopped the first CI rehearsal at
global placement. A second rehearsal from a clean clone of commit 3797d61,
with an empty HOME and eight cores beside run B, passed in 1,073 s (bench,
coverage and mutants 5 of 5, write enable copies, the clock-gating check with
its three faults, the flow through global placement and the early sign-off
run).

Run B's stages, with 7 threads up to the routed database and 14 after it:

============================= ==================================
stage                         result
============================= ==================================
tree                          8 clk_live columns (a gate each), 4 clk_search columns (256 leaf gates), 8 clk_core columns; 5 nets split by channel; every gate in phase
trim                          3 stages resized, placed spread 0.540 to 0.515 ns at ss, no derate
tree repair at ss             setup +0.06 ns
hold at ff, hr then lr        -0.55 and -0.32 ns before repair, +0.10 ns after
global route at ss            -0.42 ns before repair, +0.05 ns after; hold +0.46 ns
detailed route                22 antenna nets repaired in the route stage
setup ECO at ss               -0.045 ns and 440 slew violations before, +0.061 ns and 9 after, 196 cells
hold ECO at ff, hr and lr     -0.149 ns and 15 endpoints before, +0.054 ns after
slew ECO at ss                no tree net to split by channel; 7 cells; setup +0.037 ns, 9 slew violations on the new wires' estimates
============================= ==================================

On the database after the setup ECO, scripts/clock_insertion.tcl (wires
extracted with the kit's max rules, 14,211 clock pins) read at ss:

====== ========== ==============================================
mode   insertion  skew
====== ========== ==============================================
hr     3.228 ns   0.499 ns
lr     3.305 ns   0.499 ns
====== ========== ==============================================

The latest pin is a clk_search register (u_search.sample_data[27]) behind an
east leaf gate, the earliest a clk_core register of the peak detector
(u_peak.candidate_metric[9]). Both are inside the limits of 3.5 ns and
0.6 ns, with 0.10 ns of skew to spare.

Run B reached its final database (final.odb and GDS). The last hold stage
moved hold at ff from -0.120 ns to +0.056 ns. scripts/clock_insertion.tcl on
the final database, wires extracted at each corner's end of the kit's rules:

====== ============== ========== ========
mode   corner         insertion  skew
====== ============== ========== ========
hr     ss_100C_1v60   3.218 ns   0.488 ns
hr     tt_025C_1v80   1.801 ns   0.266 ns
hr     ff_n40C_1v95   1.209 ns   0.186 ns
lr     ss_100C_1v60   3.295 ns   0.488 ns
lr     tt_025C_1v80   1.843 ns   0.266 ns
lr     ff_n40C_1v95   1.237 ns   0.186 ns
====== ============== ========== ========

Release 1.1 read 3.164 ns and 0.446 ns in lr at ss, so the gates cost
0.131 ns of insertion and 0.042 ns of skew there. runs/layout_gated_pass1.png
is run B's GDS.

Three of the project's netlist checks ran on run B's final netlist
(final.v, 532,233 cells with the physical ones, Icarus, four-state):

============================================== ===========================================
check                                          result
============================================== ===========================================
tests/scan_flush/run_flush.py                  9 passed, 0 failed; 14,199 scan flops on 8 chains of 1,774 to 1,775, every gated register shifting through its gate's test enable
tests/scan_flush/run_scan_exit.py              pass
tests/reset_x/run_reset_x.py (hr)              no X after reset (scan_out not judged)
============================================== ===========================================

Not run on either layout: the hand-off views, the sign-off command, reset_x
in lr, and the rate-mux switch and latency runs. Equivalence, gate-level
simulation, crossings, DRC, LVS, electrical and the sign-off power figure of
a gated layout are therefore unknown.
