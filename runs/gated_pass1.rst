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

The sign-off command on run B's final database
----------------------------------------------

At the start of the release run, the sign-off command ran with ``--only`` on
run B's final database, beside that run (configuration at commit bff39eb;
runs/reports/signoff_gated_pass1.txt). It is no sign-off: lock, bench,
coverage, mutants, frozen, rebuilt, levels, faults and record were not run,
and goals failed for want of the bench's figures. Of the rest, 22 checks
passed, among them equivalence (6 of 6), rtl (7 of 7), gatesim (24 of 24),
crossings, slack (66 of 66; setup +0.338 ns, hold +0.055 ns), DRC and LVS,
with 126.68 mW on the workload. Two failed:

- electrical: 11 pins over 0.5 ns of slew at ss in every mode. Seven are the
  spine's last stage (clock_spine_1) and the six column roots that it drove,
  0.55 ns, with 0.30 pF of wire from 1,142 to 1,924 um. The other four are
  two a21oi_4 nets in the search datapath (0.519 and 0.503 ns), which the
  flow's own extraction read alike before the slew stage, whose repair judges
  a net on its own wire estimate and left them.
- clocks: 198 ps of clock slew at tt on 1,902 of 14,227 clock pins, against
  150 ps, all of them search registers behind the east leaf gates. A gate
  copy (sdlclkp_4) drove up to 20 registers.

Three changes to the flow followed, before any stage of the release run
after placement had finished:

- The tree stage hangs the columns from 15% of the way east up to the far
  ones on a third clkinv_16 beside the spine's last stage (commit 640676e).
- The slew stage puts a buf_8 beside each data driver whose routed wires read
  over 0.475 ns at ss, before its repair (commit 640676e). On run B's routed
  database (5_3_4_opens.odb and its slow SPEF) that rule picks 5 nets.
- The east gated columns take 32 gate copies under each inverter, all
  sdlclkp_4, in place of 16, and each column of the spine's last stage and of
  the third inverter takes a clkbuf_8 beside its root as padding, which the
  trim resizes (commit 406475a).

Trial trees for the last change were built by the tree stage on the release
run's placement and trimmed by scripts/tree_trial_trim.tcl. The spread below
is the insertion script's at ss. The register and tree-input slew figures
that this record once gave beside it were read in OpenSTA sessions that were
never committed, so they are withdrawn, and the choice of the taken tree
rests on its spread and on the sign-off run that followed.

====================================================  =============
trial                                                 spread at ss
                                                      after trim
====================================================  =============
run B's tree (16 copies, no third inverter, no pads)  0.515 ns
32 copies, third inverter                             0.670 ns
8 inverters of 16 copies, third inverter              0.739 ns
32 copies, pads, no third inverter                    0.666 ns
32 copies, third inverter, clkbuf_8 pads (taken)      0.467 ns
32 copies, third inverter, clkbuf_4 pads              0.465 ns
====================================================  =============
