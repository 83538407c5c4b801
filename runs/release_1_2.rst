Release 1.2
===========

Release 1.2 is release 1.1 with two clock gates (specification, Power), the
faded bit in the source, and the tree and flow changes that the gates need.
It was recorded from `make signoff SIGNOFF_FLAGS=--record` in a clean clone
of this repository, with the locked limits beside it, 14 threads and an empty
build folder. The make was started five times in that clone, because the
first four found faults. Each start took the clone to a later commit and
make redid the stages whose inputs had changed; no stage was edited while
make ran. Every stage that the recorded figures come from ran at commit
c4463ee or, unchanged in its inputs, at an earlier start.

=====  ========  ==========================================================  =========================================
start  commit    what make did                                               how it ended
=====  ========  ==========================================================  =========================================
1      bff39eb   synthesis, floorplan, placement (12:26 to 12:46), tree      stopped by hand at 12:47 in the tree's
                                                                             repair stage
2      640676e   tree (a third spine inverter)                               stopped by hand at 12:59 in the tree's
                                                                             repair stage
3      406475a   tree (32 gate copies, padding) to detailed route            stopped itself at 14:34 in the setup
                 (13:19 to 14:33)                                            ECO: GRT-0703
4      6101326   setup ECO to final database and GDS (14:44 to 15:34),       stopped by hand at 16:02 during the
                 hand-off views, the sign-off command                        sign-off command: electrical failed
5      c4463ee   the last slew stage, final database, GDS, hand-off views,   SIGNOFF PASS (30 passed) at 17:02; own
                 the sign-off command and the own checks (from 16:02)        checks below
=====  ========  ==========================================================  =========================================

Starts 1 and 2 were stopped by hand. At the start of the release run the
sign-off command ran with ``--only`` on the final database of the first gated
pass's run B, beside the clone (runs/gated_pass1.rst, The sign-off command on
run B's final database). Its electrical check failed on 0.55 ns of slew at
ss on the spine's last stage and two a21oi_4 nets, so start 1 was stopped and
commit 640676e changed the tree and slew stages. Its clocks check then failed
on 198 ps of register clock slew at tt behind the east gate copies, so start 2
was stopped, trial trees on start 1's placement chose 32 copies under each
gated inverter and padding on the middle columns, and commit 406475a changed
the tree stage again.

Start 3 stopped with an error of its own. The setup ECO's repair_timing read
-0.175 ns on test_mode's path through the core reset to the search gate's
enables, whose 512 gate copies now hang on a long routed buffer chain, and
stopped in its first move with GRT-0703 (no routing segment at a pin
position). Sign-off holds test_mode by case analysis in every mode, so
commit 6101326 takes that path out of the ECO's session, as the flow SDC does
for the test enables, and lets the repair remove no buffer. rst_n's path to
the same enables read +0.033 ns there. Start 4 redid the setup ECO and every
stage after it.

Start 4's sign-off command (runs/reports/signoff_release_1_2_start4.txt)
passed every check that had reported, 28 of them, among them bench 17 of 17,
equivalence, gatesim 24 of 24, clocks 15 of 15, slack 66 of 66 and rtl, but
failed electrical: 17 pins over 0.5 ns of slew at ss, on two long nets. A
buf_12 drove 820 um of wire to u_delay.bank_write_enable[0] and eleven antenna
diodes beside it (0.513 ns); the hold stage had lengthened that wire after the
slew stage read 0.421 ns on it (wire capacitance 0.163 to 0.192 pF). A buf_16
drove u_delay.bank_write_data[1][25] and four diodes 780 um away (0.503 ns)
while its own output read 0.261 ns, so the slew stage's driver step passed
it. The command was stopped before LVS, DRC, goals, faults and record had
reported. Commit c4463ee adds a last slew stage (flow/eco_slew_last.tcl) on
the hold stage's wires, which puts a buf_8 beside each data driver over
0.475 ns and halfway before the far loads of each net with a load over
0.475 ns; start 5 ran it and every stage after it.

Start 5
-------

The last slew stage read 17 pins over 0.5 ns on the hold stage's wires at ss
(the flow's own extraction, as sign-off's had read them), put one buf_8
beside a driver and five before far loads (the write-enable and write-data
nets among them), routed 12 nets again with no router violation and one
antenna round of two nets, and left no slew violation on the estimates of the
new wires. The final database and GDS followed at 16:13, the hand-off views
at 16:18 (12 of 12).

The sign-off command (runs/reports/signoff_release_1_2.txt) ended **SIGNOFF
PASS shaula_acq: 30 passed; not applicable: frozen, rebuilt, levels,
record**. Its figures went into runs/signoff.csv:

=====================================  ==============================================
figure                                 release 1.2 (release 1.1)
=====================================  ==============================================
power on the workload                  128.37 mW (183.67 mW); goal at most 147 mW
setup slack, worst mode and corner     +0.271 ns, hr at ss (+0.123 ns)
hold slack, worst mode and corner      +0.078 ns, shift at ff (+0.054 ns)
cells synthesized                      94,575 (94,518)
cell area                              991,594 um2 (973,466 um2)
wire length                            3.858 m (3.770 m)
timed endpoints                        93,406 (91,258)
=====================================  ==============================================

The worst setup path runs from u_config.beat_user to a correlator square
register (u_correlator.component_square[3][12]), and the worst hold path is a
correlator shift register pair in mode shift at ff
(runs/reports/worst_paths_release_1_2.txt). Mutants: 30 of 30 and 17 of 20 in
control logic, one more proved equivalent; the survivors 96, 104 and 105 are
the draw's numbers for three survivors that the README already lists
(search_control's prepare state in next_rate, capture_buffer's write pointer
bit 5 in the hold value, and search_control's idle state at a start).

The sign-off run's own parasitics and timing are the figures of record. The
flow's last session read -0.084 ns on test_mode's path to the gate enables,
which sign-off does not time because its modes hold test_mode constant.

The project's own checks
------------------------

make signoff then ran the project's own checks on start 5's final layout,
from 17:00 to 17:24. All pass but the two ``--exact-periods`` runs, as on
releases 1.0 and 1.1, and the make target exits 1 for them alone.

=============================================  ==========================================================
check                                          result
=============================================  ==========================================================
scripts/clock_insertion.tcl on final.odb       insertion ss 3.263 ns (hr) and 3.337 ns (lr), tt 1.836 and
                                               1.877 ns, ff 1.226 and 1.253 ns; skew 0.469, 0.275 and
                                               0.181 ns; pass at every corner
tests/clock_mux, ss and ff, clk_hr 12.033 ns   27 passed, 0 failed at each corner; narrowest phase
                                               6.012 ns at ss and 6.001 ns at ff (clk_core high); settle
                                               7.01 and 7.00 clk_lr cycles
tests/clock_mux ``--exact-periods``            21 passed, 6 failed at each corner: clk_acq high 5.996 ns
                                               and clk_core high 5.997 ns at ss, 5.988 and 5.985 ns at ff
                                               (pulse_width_exact_12ns, pending)
tests/scan_flush/run_flush.py                  9 passed, 0 failed; 14,199 scan flops on 8 chains
tests/scan_flush/run_scan_exit.py              pass
tests/reset_x, hr and lr                       no X after reset in either mode (scan_out not judged)
scripts/latency_figures.py                     2,056 cycles in hr and in lr, spread 0
flow/report_final_pipelines.tcl                worst 0.476 ns at ss, 22 of 3,321 pins over 0.45 ns, none
                                               over 0.5 ns
tests/write_copies, and its timeline probe     6 runs with 0 mismatches, both planted faults caught;
                                               timeline pass over 4 frames
tests/clock_gating ``--faults``                12 runs, 0 mismatches; 3 planted faults caught
=============================================  ==========================================================

The hand-off views' check passed 12 of 12 (logs/check_views.log of the run).
scripts/power_breakdown.py, run beside the run on its final database and tt
SPEF, read 128.14 mW (runs/power.rst, Release 1.2). A CI rehearsal from a
clean clone of commit e3c4c68 with an empty HOME, on eight cores beside the
own checks, passed in 1,069 s.

Release 1.2 is recorded as release 1.1 was: SIGNOFF PASS and every own check
but the exact-period pulse runs. The design is not signed off because of
that miss, and `signoff run --release` was not run. The layout picture is
runs/layout.png, drawn from start 5's GDS by scripts/layout_picture.py.
