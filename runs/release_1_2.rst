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
5      c4463ee   the last slew stage, final database, GDS, hand-off views,   RESULT
                 the sign-off command and the own checks (from 16:02)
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
