Release 1.3
===========

Release 1.3 is the 100 MHz speed grade on the layout that also signs off the
83.33 MHz grade. It was recorded from its third recorded attempt: one
uninterrupted `make signoff SIGNOFF_FLAGS=--record` of commit a376f26, from
a clean clone into an empty build folder with the locked files beside it,
and with both configurations in it (Recorded run, attempt 3, below). The
development runs below found the faults first, and the two earlier recorded
attempts failed for the reasons the table gives; each fix went into a later
commit and the next attempt started again from empty.

Attempts
--------

=====================  ========  ==============================================  ==========================================
run                    commit    what it did                                     how it ended
=====================  ========  ==============================================  ==========================================
release 1.2's RTL at   8bc3f86   synthesis, placement and the tree stage with    stopped by hand in detailed routing: the
10 ns                            its repair against the 100 MHz constraints      measurement was complete
                                 (runs/speed_grade.rst)
development run 1      23b02df   `make signoff SIGNOFF_FLAGS=--record` in a      stopped itself at 21:24 in the slew stage
                                 clean clone, 12 threads, from 19:18: synthesis  (5_3_5) with DRT-0352: test_mode's net to
                                 to the opens stage                              the 520 gate copies' test enables had no
                                                                                 buffer (40 ns of slew)
development run 2      4c51ddd   the same clone pulled to the repair fix, 14     stopped itself at 23:02 in the slew
                                 threads, from 21:32: every stage from the       stage's first antenna round with DRT-0352
                                 floorplan (synthesis unchanged) to the opens    (congested route guides)
                                 stage
slew stage by hand     4c51ddd,  the slew stage again on run 2's opens database  the same stop without the fix; with the
                       9ee2764   in a scratch folder, 14 threads; then the       fix 0 antenna nets after three rounds
                                 antenna repair allowed to route congested
continuation by hand   9ee2764   the hold stage, the last slew stage and the     setup -0.227 ns at ss in hr at 10 ns,
                                 final database on four threads, with the        40 endpoints, all on the peak detector's
                                 flow's extraction and timing report             replace enables
recorded run,          9ee2764   `make signoff SIGNOFF_FLAGS=--record` in a      both verdicts SIGNOFF FAIL: two tree pins
attempt 1                        clean clone with the locked files beside it,    0.5085 and 0.5062 ns of slew at ss
                                 an empty build folder and 14 threads, from      (electrical, both grades); setup -0.2265
                                 00:07; final database at 02:33                  ns at ss in hr (100 MHz grade, from its
                                                                                 timing reports); the 100 MHz sign-off
                                                                                 process was killed by the kernel's OOM
                                                                                 killer at about 02:58 and wrote no verdict
recorded run,          1d02ab0   the same, from 06:06; final database at 08:39,  the 83.33 MHz sign-off process killed by
attempt 2                        both sign-offs side by side from 08:56          the OOM killer at about 09:13 with nothing
                                                                                 else running (no verdict); the 100 MHz
                                                                                 grade SIGNOFF FAIL only on the two pending
                                                                                 rows, under which nothing fails any more;
                                                                                 own checks: skew 0.600 ns at ss over 0.6
recorded run,          a376f26   the same, from 11:32; final database at 14:02,  both verdicts SIGNOFF PASS, 30 passed;
attempt 3 (the                   the two sign-offs one after the other from      own checks all pass but the four
record)                          14:22                                           exact-period rate-switch runs (pending)
=====================  ========  ==============================================  ==========================================

Both development runs' figures up to their stops are in
runs/speed_grade.rst and the runs table. Its flow inputs other than the configurations and the
checks equal those of every later commit up to 4c51ddd, which changed
flow/load.tcl and the repair stages.

Recorded run, attempt 1
-----------------------

The run repeated development run 2 figure for figure up to the opens stage
(placement +0.38 ns, the tree's repair +0.14 ns, global route +0.08 ns after
repair, detailed route -0.269 ns extracted, setup ECO +0.060 ns, hold
+0.089 and +0.081 ns), passed the slew stage's antenna rounds with the fix,
and reached the final database at 02:33. Both configurations then ran side
by side on seven threads each. At about 02:58 the kernel's OOM killer ended
the 100 MHz configuration's sign-off process (15.5 GB resident), while both
sign-offs extracted parasitics and a gate-level power run of the same final
netlist (scripts/power_breakdown.py, started by hand beside the run) was
building its simulator; the machine has 47 GB. That configuration's log
stops after its grid check and it wrote no verdict, so the run gives no
sign-off verdict for the 100 MHz grade. The 100 MHz configuration was run
again on the same final layout with nothing else beside it but the run's
own checks (`signoff run signoff/shaula_acq_100mhz.toml -j 7` with its own
output folder, from 03:53); that run is a check of the layout, not part of
the recorded run.

=================================  ==================================  ==================================
check                              83.33 MHz grade (shaula_acq)        100 MHz grade (shaula_acq_100mhz)
=================================  ==================================  ==================================
verdict                            SIGNOFF FAIL, 29 passed             SIGNOFF FAIL, 28 passed (run again
                                                                       outside the recorded run); record
                                                                       failed too, as runs/signoff.csv has
                                                                       no row for this configuration
electrical                         25 of 28: slew at ss in hr, lr      25 of 28, the same two pins
                                   and shift, clock_core_491/A
                                   0.5085 ns, clock_core_1025/A
                                   0.5062 ns (limit 0.5)
slack                              66 of 66; setup +1.713 ns (hr,      65 of 66; setup -0.2265 ns (hr,
                                   ss), hold +0.080 ns (lr, ff)        ss), 40 endpoints, TNS -5.701 ns;
                                                                       hold +0.080 ns (lr, ff)
power on the workload              129.12 mW (goal 147 mW)             154.88 mW (no goal); 154.53 mW by
                                                                       scripts/power_breakdown.py
IR drop                            0.052%                              0.062%
synthesized cells (sign-off)       100,251                             the same netlist
=================================  ==================================  ==================================

make signoff then ran the project's own checks on the final layout, all of
which passed but the four exact-period rate-switch runs, as listed in
signoff/pending: insertion at most 3.317 ns (hr) and 3.395 ns (lr) at ss
with skew 0.471 ns, 0.300 ns at tt and 0.216 ns at ff; the rate-switch runs
at 12.033 and 10.033 ns (narrowest phase 6.001 and 5.001 ns at ff, settle
7.01 clk_lr) and at exactly 12.000 and 10.000 ns (5.985 and 4.985 ns,
missed); the scan flush (9 of 9), scan entry with its three planted faults,
scan exit, reset_x in hr and lr, latency 2,056 in both modes at both
periods, the write-copy check and its timeline probe, the clock-gating
check with its three planted faults, the correlator test, and both release
comparisons. make exited 1 for the sign-off verdict and the exact-period
runs, at 04:07.

The two tree pins are the far loads of one spine net,
clock_spine_far_net_4, which runs 1.25 mm east from a clkinv_16 at x =
1,393 um to four clkinv loads between x = 2,097 and 2,637 um. The tree's
nets are kept out of every repair, and no stage acts on a tree net's routed
slew except the slew stage's split of nets that reach both edge channels.
The flow's own extraction of the last slew stage (flow/eco_check.tcl in the
continuation by hand) had shown the same two pins at 0.51 ns.

A copy of the spine driver beside it taking the two far loads was tried on
this run's hold-stage database with the last slew stage's setup repair
(scratch folder, six threads): it cleared the two pins but the upstream net
clock_spine_net_0, rerouted with the new pin, read 0.60 ns at all four of
its loads, so the split was not kept. On that trial database setup read
+0.004 ns at ss and hold +0.032 ns at ff in the flow's own sessions.

Timed in OpenSTA on the final database with the hand-off SPEF at ss, all
four loads of the spine net sit near the limit (0.4904 to 0.5076 ns), with
0.4492 ns at the spine driver's own input. A smaller load cell helps its
input and hurts its output: clock_core_1025 as clkinv_8 brings the four
inputs to 0.4724 to 0.4877 ns but its own output to 0.5688 ns, and
clock_core_491 as clkinv_4 leaves 0.4959 ns. The far branch is too long for
one clkinv_16 at ss, so the fix belongs in the tree's spine (a stage for
the east loads) rather than in a late ECO. That is a change to the tree's
structure, and these figures are its reason.

The 100 MHz grade's setup miss is the peak detector's replace path, the
same path and nearly the same figure as the continuation by hand
(runs/speed_grade.rst). The last slew stage's setup repair and the peak
detector's carry-save comparison (981c84b), both committed after the run,
address it; neither has been through a run of make.

The 83.33 MHz configuration's run with --record renewed runs/signoff.csv
in the run's clone with this attempt's figures. That file was not
committed; runs/signoff.csv held release 1.2's row until the record
(attempt 3) wrote both configurations' rows.

Attempt 1 was not a record. What it left to be done: a fix for the spine
net's slew, a run of make with the later commits, and then the recorded
run, with nothing else beside its sign-off step.

The spine's far net
-------------------

flow/cts.tcl at 1d02ab0 hangs the east half of the far columns, by
position, from a second clkinv_16 beside the first far inverter, and makes
the middle inverter (two padding buffers over about 350 um) a clkinv_8, to
make room on the spine's first segment (1.35 mm from the mux, three
clkinv_16 inputs) for the new inverter's input. The figures that chose it
are OpenSTA's at ss with slew_max, each from a scratch session outside the
flow:

================================================  ==============  ===========  ================  ===================
tree                                              far nets (ns)   first        middle net (ns)   register arrivals
                                                                  segment                        at ss (ns)
                                                                  (ns)
================================================  ==============  ===========  ================  ===================
attempt 1's final database, sign-off SPEF         0.490-0.508     0.449        0.172             2.901-3.395 (lr,
                                                                                                 derated)
the same, placement estimates                     0.498-0.502     0.447        0.176             2.920-3.419
the same, far split alone (estimates)             0.320, 0.387    0.491        0.183             2.859-3.372
the same, far split, middle inverter and the      0.317, 0.383    0.453        0.251             2.810-3.421
spine's last stage clkinv_8 (estimates)
development run 3's placement, the tree stage     0.508-0.512     0.446        0.160             2.552-3.132 (no
and its trim as committed before (estimates)                                                     derate); spread
                                                                                                 0.581 after trim
the same placement, far split with the spine's    0.315, 0.391    0.450        0.222             2.554-3.229; spread
last stage and the middle inverter clkinv_8                                                      0.675 after trim
the same placement, far split with the middle     0.317, 0.392    0.469        0.225             2.576-3.162; spread
inverter clkinv_8 (committed, 1d02ab0)                                                           0.585 after trim
================================================  ==============  ===========  ================  ===================

With the spine's last stage a clkinv_8 its own columns arrived 0.09 ns
later and the trim could not bring them back, so that stage stays a
clkinv_16. Three other changes were read and not kept: two clkbuf_16s fed
from the spine's second segment in place of the far inverters (the same
polarity) read 0.53 ns on the east far net (development run 3's tree,
estimates), a weaker driver than a clkinv_16; a bufinv_16 as the far
inverter read 0.70 to 0.73 ns (attempt 1's SPEF); and bufinv_16 column
roots on the far net (0.0068 pF of input against 0.0383) brought the net
to 0.39 ns but one root's own output to 0.4946 ns (attempt 1's SPEF). The far columns now arrive about 0.2 ns sooner than
before and are no longer the latest. The tree's repair on the committed
tree read +0.10 ns at ss in hr at 10 ns, as before.

Recorded run, attempt 2
-----------------------

`make signoff SIGNOFF_FLAGS=--record` of commit 1d02ab0 (the tree change
above on top of every later commit of attempt 1's list) in a clean clone
with the locked files beside it, an empty build folder and 14 threads, from
06:06. The flow's figures are in the runs table: placement -0.32 ns at
10 ns, the tree's repair +0.10 ns, global route with no overflow and
+0.01 ns after repair, detailed route +0.041 ns extracted at ss, the ECO
stages +0.052 ns after the setup ECO and +0.068 ns after the last slew
stage's setup repair, hold +0.076 ns. The final database was written at
08:39 and the hand-off views at 08:49.

Both configurations then ran side by side on seven threads each, from
08:56. At about 09:13 the kernel's OOM killer ended the 83.33 MHz
configuration's sign-off process (16.1 GB resident) with nothing else
running on the machine, so that configuration has no verdict from the
recorded run. The 100 MHz configuration ended SIGNOFF FAIL with 28 checks
passed. Its two failed checks, slack and electrical, failed only because
nothing fails any more under the two pending rows written after attempt 1::

    FAIL  electrical   28 of 29 items passed, 1037 s
            fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row shaula_acq*:electrical:slew/*/ss_100C_1v60: remove the row
    FAIL  slack        66 of 67 items passed, 1041 s
            fail pending/setup/hr/ss_100C_1v60: nothing fails under the pending row shaula_acq_100mhz:slack:setup/hr/ss_100C_1v60: remove the row

The 83.33 MHz configuration was run again alone on the same final layout
(`signoff run signoff/shaula_acq.toml -j 14` with its own output folder,
from 09:45, beside the run's own checks), outside the recorded run. It too
failed electrical only on the slew row. Both rows are removed from
signoff/pending, and make signoff now runs the two configurations one after
the other (commit 1134906).

=================================  ==================================  ==================================
check                              83.33 MHz grade (run again)         100 MHz grade (the recorded run)
=================================  ==================================  ==================================
verdict                            SIGNOFF FAIL, 29 passed;            SIGNOFF FAIL, 28 passed; slack and
                                   electrical only on the stale row,   electrical only on the stale rows
                                   and record (run without --record,
                                   against release 1.2's row)
slack                              66 of 66; setup +2.0085 ns (hr,     setup +0.0685 ns (hr, ss), hold
                                   ss), hold +0.0749 ns (ff)           +0.0749 ns (ff); 66 of 67 with the
                                                                       stale row
electrical                         28 of 29, the stale row             28 of 29, the stale row
power on the workload              129.90 mW (goal 147 mW)             155.82 mW
IR drop                            0.052% (0.94 mV)                    0.062% (1.12 mV)
DRC, LVS, routing, antenna         pass (3 of 3, 10 of 10, 6 of 6,     pass (3 of 3, 10 of 10, 6 of 6,
                                   1 of 1)                             1 of 1)
synthesized cells                  100,701 (sign-off count)            the same netlist; 125,855 placed,
                                                                       52.9% utilization
=================================  ==================================  ==================================

The worst paths are in runs/reports/worst_paths_release_1_3_attempt2.txt
and runs/reports/worst_paths_release_1_3_attempt2_100mhz.txt, the same
paths in both grades: setup from a
search lane's sample register to another lane's cosine product register,
hold between two of the delay line's write data registers. The peak
detector is no longer among the worst setup paths.

The spine's nets read at ss from the hand-off SPEF (OpenSTA, slew_max):
0.4915 ns at the far inverters' inputs on the first segment (0.469 ns
estimated at the tree stage), 0.42 and 0.31 ns on the two far nets, 0.23 ns
on the middle net. The first segment passes with 8.5 ps to spare.

make signoff then ran the project's own checks on the final layout. Clock
insertion and skew, from scripts/clock_insertion.tcl:

======  ==============  ==============  ==============
corner  insertion, hr   insertion, lr   skew
======  ==============  ==============  ==============
ss      3.306 ns        3.386 ns        0.600 ns, FAIL
tt      1.849 ns        1.893 ns        0.329 ns
ff      1.219 ns        1.248 ns        0.204 ns
======  ==============  ==============  ==============

The skew at ss is over the limit of 0.6 ns by less than a picosecond
(0.6003 ns from the same SPEF in a scratch OpenSTA session, 2.6247 to
3.2250 ns). The latest pins hang from the middle inverter's search-gate
column (its padding clkbuf_8, 3.098 to 3.225 ns), which the clkinv_8
middle inverter made later, and the earliest from the west padding of the
first ungated column (2.625 ns). The trim had read 0.585 ns on placement
estimates. flow/cts_trim.tcl now lets the padding grow to a clkbuf_16,
which it could not before. On the same placement (development run 3's
clone, the tree stage and its repair again, 8 threads), the trim then took
both search-gate columns' padding under the middle inverter and the spine's
last stage to clkbuf_16 and read 0.546 ns (2.578 to 3.123 ns), against
0.585 ns; setup after the tree's repair stayed +0.10 ns. That change has
not been routed.

The rest of the project's own checks passed: the rate-switch runs at
12.033 and 10.033 ns (narrowest phase 6.001 and 5.001 ns at ff, settle 7.01
clk_lr) and, as listed in signoff/pending, missed at exactly 12.000 and
10.000 ns (5.985 and 4.985 ns at ff); the scan flush (9 of 9), scan entry
with its three planted faults, scan exit, reset_x in hr and lr, latency
2,056 in both modes at both periods, the view check (15 of 15 views), the
write-copy check with its two planted faults and its timeline probe (four
frames, margin 542), the clock-gating check (12 runs, three planted
faults), the correlator test and both release comparisons. make exited 1 at
10:34, for the sign-off verdicts, the skew and the exact-period runs.
tests/peak_replace came after this commit and did not run here.

The third attempt started from commit a376f26 (48a3c0e's flow and
checks; the two commits after 48a3c0e change only records and documents):
the stale rows removed, the sign-offs one after the other, and the trim's
larger padding cell for the skew.

Power by unit at 10.0 ns on this attempt's final layout, from
scripts/power_breakdown.py after the run (10:36 to 10:59, 14 jobs), is
155.56 mW against the sign-off figure of 155.82 mW
(runs/reports/power_release_1_3_attempt2_100mhz.txt): the delay line
68.15 mW, the capture 28.58 mW, the clock tree 23.62 mW. The 83.33 MHz
breakdown was not run on this layout.

Recorded run, attempt 3: the record
-----------------------------------

`make signoff SIGNOFF_FLAGS=--record` of commit a376f26 in a clean clone
with the locked files beside it, an empty build folder and 14 threads, from
11:32, with nothing else running on the machine until the final database.
Synthesis and placement repeated attempt 2's figure for figure, since no
input of theirs changed (100,701 cells; placement -0.32 ns, TNS -0.83 ns at
10 ns). The tree stage's trim took the middle inverter's search-gate column
and the spine's last-stage search-gate column to clkbuf_16 padding, as on
development run 3's placement::

    tree trim: clock_pad_759 sky130_fd_sc_hd__clkbuf_8 -> sky130_fd_sc_hd__clkbuf_16, 821 pins, spread 0.569 ns
    tree trim: clock_pad_625 sky130_fd_sc_hd__clkbuf_8 -> sky130_fd_sc_hd__clkbuf_16, 820 pins, spread 0.546 ns
    tree trim: all pins 2.578 to 3.123 ns at ss on placement parasitics, spread 0.546 ns

The flow's figures, in its own sessions at 10 ns: the tree's repair
+0.10 ns, global route with no overflow, -0.62 ns before its repair and
+0.01 ns after, detailed route with 0 violations and +0.054 ns extracted at
ss, the setup ECO +0.082 ns, the hold stage from -0.151 ns to +0.076 ns at
ff, hold in lr +0.074 ns, the slew stage +0.093 ns, the second hold stage
+0.076 ns and the last slew stage +0.069 ns. The final database was written
at 14:02 and the GDS at 14:03, the hand-off views from 14:04 to 14:14, and
the view check passed 15 of 15 views at 14:21. From 14:12 on, scratch
sessions read the run's files beside it (the spine report's first form, the
layout picture and, after the sign-off runs, the power breakdowns); none
wrote into the clone.

The two configurations then ran one after the other on 14 threads each:

=================================  ==================================  ==================================
check                              83.33 MHz grade (shaula_acq)        100 MHz grade (shaula_acq_100mhz)
=================================  ==================================  ==================================
verdict                            **SIGNOFF PASS shaula_acq: 30       **SIGNOFF PASS shaula_acq_100mhz:
                                   passed**; not applicable: frozen,   30 passed**; not applicable: the
                                   rebuilt, levels, record             same
run                                14:22 to 15:02                      15:03 to 15:38
slack                              66 of 66; setup +2.0094 ns (hr,     66 of 66; setup +0.0694 ns (hr,
                                   ss), hold +0.0750 ns (ff)           ss), hold +0.0750 ns (ff)
electrical                         28 of 28                            28 of 28
power on the workload              129.90 mW (goal 147 mW)             155.82 mW
IR drop                            0.052% on VDD (0.94 mV), 0.047%     0.062% on VDD (1.12 mV), 0.057%
                                   on VSS                              on VSS
bench, coverage, mutants           17 of 17; 98.9% of lines, 99.0%     the same
                                   of branches; 29 of 30, 17 of 20
                                   control
equiv, rtl, gatesim                6 of 6, 7 of 7, 24 of 24            the same
routing, antenna, DRC, LVS         6 of 6, 1 of 1, 3 of 3, 10 of 10    the same
sdc                                31 of 31                            34 of 34
cells                              100,701 synthesized (+6,126 on      the same netlist
                                   release 1.2's 94,575), 125,771
                                   placed, 52.9% utilization
=================================  ==================================  ==================================

Each run with --record wrote its 16 figures to runs/signoff.csv in the
clone, which is committed with this record: the 83.33 MHz configuration's
row replaces release 1.2's, and the 100 MHz configuration has its first.
The full verdict lines are in runs/reports/signoff_release_1_3.txt, the
worst paths in runs/reports/worst_paths_release_1_3.txt and
runs/reports/worst_paths_release_1_3_100mhz.txt. The worst setup path is
the same in both grades and the same as attempt 2's, from a search lane's
sample register to another lane's cosine product register; the worst hold
path runs between two of the delay line's write data registers.

The spine's nets, read at ss from the hand-off SPEF by scripts/spine_report.tcl
(`make spine-report`, run on this run's files after the run; slew_max and
arrivals without derate), a committed form of the scratch session that read
attempt 2's figures:
0.4790 to 0.4812 ns at the four loads of the first segment (attempt 2:
0.4915 ns), 0.42 and 0.31 ns on the two far nets, 0.23 ns on the middle
net. Register clock arrivals in lr read 2.620 to 3.168 ns in the same
session; the latest pins now hang from clock_pad_759 (3.040 to 3.168 ns)
and the earliest from the west padding clock_pad_6 (2.620 ns).

make signoff then ran the project's own checks on the final layout. Clock
insertion and skew, from scripts/clock_insertion.tcl:

======  ==============  ==============  ==============
corner  insertion, hr   insertion, lr   skew
======  ==============  ==============  ==============
ss      3.252 ns        3.327 ns        0.548 ns
tt      1.822 ns        1.864 ns        0.301 ns
ff      1.205 ns        1.232 ns        0.190 ns
======  ==============  ==============  ==============

The rate-switch runs, 200 switches on the final netlist with SDF:

==============================  =======================  =======================  ===========
pin clock                       ss (clk_acq, clk_core)   ff (clk_acq, clk_core)   settle
==============================  =======================  =======================  ===========
clk_hr 12.033 ns                6.006, 6.010 ns          6.005, 6.001 ns          7.01 clk_lr
clk_hr 10.033 ns                5.006, 5.010 ns          5.005, 5.001 ns          7.01 clk_lr
exactly 12.000 ns (pending)     5.990, 5.994 ns, missed  5.989, 5.985 ns, missed  6.37 clk_lr
exactly 10.000 ns (pending)     4.990, 4.994 ns, missed  4.989, 4.985 ns, missed  6.37 clk_lr
==============================  =======================  =======================  ===========

The narrowest phase is the high phase in every row, against half the
high-rate period (6.0 and 5.0 ns). The exact-period runs miss by the gate
and merge NAND3s' fixed rise and fall mismatch, as on every earlier
layout, and stand in signoff/pending.

The rest of the project's own checks passed: the scan flush (9 of 9, 8
chains, 14,227 scan flops), scan entry from a running clock with both gates
closed and its three planted faults, scan exit, reset_x in hr and lr (no
unknown control output after reset), latency 2,056 in both modes at both
periods with a spread of 0, the view check (15 of 15 views, 181 ports,
125,777 instances, the models' insertion ratio 1.000 at every corner), the
write-copy check with its two planted faults and its timeline probe (four
frames, detect at 40, margin 542 cycles), the clock-gating check (12 runs,
three planted faults), the correlator test with its planted fault, the peak
detector's replace test with its three planted faults (its first recorded
run), and both release comparisons at clk_hr 12.0 ns (equal to release 1.2
in every run; equal to release 1.1 but the fade_threshold packet at tlast
n_pred - 250 to n_pred - 221, inside the free span). The final pipelines
report reads a worst slew of 0.474 ns on the write pipelines and SRAM pins,
9 of 3,440 pins over 0.45 ns and none over 0.5 ns.

Power by unit, from scripts/power_breakdown.py on this run's final layout
after the sign-off runs (seven jobs, beside the own checks): 155.56 mW at 10.0 ns against the sign-off figure of 155.82 mW
(runs/reports/power_release_1_3_100mhz.txt, 15:39 to 15:51) and 129.67 mW at
12.0 ns against 129.90 mW (runs/reports/power_release_1_3.txt, 15:54 to
16:06). At 10.0 ns the delay line takes 68.13 mW, the capture 28.58 mW and
the clock tree 23.64 mW; the SRAM macros are 76.41 mW of the total, 43.20 mW
of it the stated macro power of 7.2 mW per SRAM. Release 1.2's 128.14 mW by
the same script (runs/power.rst) rose by 1.53 mW at 12.0 ns.

Release 1.3 is recorded from this run. Both configurations end SIGNOFF PASS
on the one final layout, but the design is not signed off: the project's
own rate-switch simulation at exactly 12.000 ns and 10.000 ns misses half
the high-rate period at both grades, as listed in signoff/pending, and
`signoff run --release` was not run. make exited 1 at 16:12, for the four
exact-period runs alone.
