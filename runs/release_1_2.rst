Release 1.2
===========

Release 1.2 is release 1.1 with two clock gates (specification, Power), the
faded bit in the source, and the tree and flow changes that the gates need.
It was recorded from `make signoff SIGNOFF_FLAGS=--record` in a clean clone
of this repository, with the locked limits beside it, 14 threads and an empty
build folder. The make was started four times in that clone, because the
first starts found faults. Each start took the clone to a later commit and
make redid the stages whose inputs had changed; no stage was edited while
make ran, and every stage that the recorded figures come from ran at commit
6101326.

=====  ========  ===========================================================  ==========================================
start  commit    what make did                                                how it ended
=====  ========  ===========================================================  ==========================================
1      bff39eb   synthesis, floorplan, placement (12:26 to 12:46), tree       stopped at 12:47 in the tree's repair
                                                                              stage (below)
2      640676e   tree (the third spine inverter)                              stopped at 12:59 in the tree's repair
                                                                              stage (below)
3      406475a   tree (32 gate copies, padding), repair, hold, global and     stopped itself at 14:34 in the setup ECO,
               detailed route                                               GRT-0703 (below)
4      6101326   setup ECO onwards: the ECO stages, final database, GDS,      RESULT
                 hand-off views, the sign-off command and the own checks
=====  ========  ===========================================================  ==========================================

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
