Release 1.4
===========

Release 1.4 is release 1.3 with the peak detector's detection rule mended, on
a new layout closed against the 100 MHz constraints and signed off by both
configurations. Three recorded attempts were made, each by `make signoff
SIGNOFF_FLAGS=--record` on 14 threads in a clean clone with the locked files
beside it, whose build folder held a layout that `make final` had built from
the same flow inputs. The first failed sign-off on the slew of one clock tree
net, the second passed sign-off at both grades but missed the clock skew at
ss in the project's own checks, and the third, the release's record,
passed sign-off at both grades and every own check except the four
exact-period rate-switch runs that signoff/pending lists.

The detection rule
------------------

The previous rule took a candidate only with min_kept repetitions kept,
confirmed a best after PEAK_HOLD = 32 samples without a greater candidate,
and cleared it. A preamble's run of candidates spans 255 samples on either
side of its end, so the rest of the run could give further detections, and
an early best of the run could be confirmed before the run's greatest
margin was tested. Four inputs showed it:

========================================= ================================== ==========================
input                                     previous rule                      mended rule
========================================= ================================== ==========================
core reset taking effect one or two       detection at p + 32, tag on        no detection
samples into a preamble                   p + 33, flywheel locked there
burst 52 samples early at W 48 that       dropped at p, accepted at p + 64   coasted 15 times, then
keeps its period                          in every later frame               acquired at its end
min_kept 8, one of repetitions 1 to 6     detection at p - 160, p - 128,     no detection
at zero                                   p - 64 or p + 64, kept mask ff
run's greatest margin at p, a lesser      p - 64 confirmed, faded tag on     detection at p
best at p - 64                            p - 63
========================================= ================================== ==========================

Every position with a kept window and a metric at or above the threshold is
now a candidate, ranked by its margin, and a best is confirmed only after
RUN_SPAN = 255 samples without a greater candidate, so a run has exactly one
confirmed best. The best is a detection when it keeps min_kept repetitions
and was tested at least 255 samples after the blanking ended. DETECT_OFFSET
follows as 263, and the live gate's lookback of two run spans (510) gives
RESTART_LEAD = 1,030 (specification, Peak detector, Restart and blanking).
The four inputs are the extra bench's tests (tests/detector), each seen to
fail with the previous rule planted.

First recorded attempt
----------------------

The layout was built by `make final` at commit cee2076 in /var/cache's build
folder on 10 threads (23:19 to 01:58), and the sign-off was recorded by
`make signoff SIGNOFF_FLAGS=--record` of commit ff5d849, whose build folder
was that same folder. The commits between cee2076 and ff5d849 change tests,
records and documents, not the flow's inputs, so make found every flow stage
up to date by the content of its sources and redid none.

The layout run
~~~~~~~~~~~~~~

Synthesis gave 100,893 cells (100,887 in sign-off's count, 186 more than
release 1.3's 100,701), and the flow ran through without a stop: global
route with no overflow, -0.54 ns before its repair and +0.01 ns after at
10 ns, detailed route with 0 violations, the setup ECO +0.234 ns and then
+0.116 ns, the hold stage from -0.218 ns to +0.068 ns at ff, hold in lr
+0.066 ns, and the last slew stage +0.086 ns at ss. The final database was
written at 01:58.

Sign-off
~~~~~~~~

The two configurations ran one after the other on 14 threads each:

=================================  ==================================  ==================================
check                              83.33 MHz grade (shaula_acq)        100 MHz grade (shaula_acq_100mhz)
=================================  ==================================  ==================================
verdict                            **SIGNOFF FAIL shaula_acq: 29       **SIGNOFF FAIL shaula_acq_100mhz:
                                   passed; failed: electrical**        29 passed; failed: electrical**
slack                              66 of 66; setup +2.0260 ns (hr,     66 of 66; setup +0.0860 ns (hr,
                                   ss), hold +0.0688 ns (ff, shift)    ss), hold +0.0688 ns (ff, shift)
electrical                         25 of 28: slew at ss in hr, lr and  the same 25 of 28
                                   shift, 7 pins over, worst
                                   clock_core_407/A 0.5773 ns
power on the workload              132.83 mW (goal 147 mW)             159.33 mW
IR drop                            0.052% on VDD (0.94 mV)             0.062% on VDD (1.12 mV)
bench, coverage                    17 of 17; 99.06% of lines, 99.12%   the same
                                   of branches with the extra bench
mutants                            29 of 30, 15 of 20 control          the same
equiv, rtl, gatesim                6 of 6, 7 of 7, 24 of 24            the same
routing, antenna, DRC, LVS         6 of 6, 1 of 1, 3 of 3, 10 of 10    the same
cells                              100,887 synthesized, 125,988        the same netlist
                                   placed, 52.9% utilization
=================================  ==================================  ==================================

Each run with --record wrote its figures to runs/signoff.csv in the clone,
which is committed with this record. The verdict lines are in
runs/reports/signoff_release_1_4_attempt1.txt and the worst paths in
runs/reports/worst_paths_release_1_4_attempt1.txt and
runs/reports/worst_paths_release_1_4_attempt1_100mhz.txt. The layout
picture of this attempt is runs/layout_release_1_4_attempt1.png.

The electrical miss
~~~~~~~~~~~~~~~~~~~

The seven pins are the driver and the six loads of one net of the clock
tree, clock_core_net_430, one level below the root clock_core_452 of a far
column. Its clkinv_16 (clock_core_430 at x 2,210 um, y 1,157 um) drives six
inverters between y 771 and 1,737 um through 0.359 pF of wire, 0.566 pF in
all, and reads 0.575 ns at ss. The tree stage builds and sizes its nets on
placement estimates, and the routed stages keep repair away from the tree's
nets; the slew stage splits only tree nets that reach both edge channels.
The miss is listed in signoff/pending with its figure.

A split of that net in the slew stage was tried in a scratch copy of this
run's build folder (flow/eco_slew.tcl with a step that gives any tree net
over 0.47 ns at ss, spine nets aside, a copy of its driver for the loads
below it): the step split the net, with the
three loads below the driver on a copy beside it. In the extraction of the
next stage (the second hold stage) the remaining half still read 0.563 ns at
ss, because its three loads still span 580 um above the driver, and the new
net read no wire capacitance. The trial was stopped in the last slew stage
and none of it was committed. A split that helps needs its copy at the far
loads or a further stage for them, which belongs in the tree stage.

Mutants
~~~~~~~

The draw of the 83.33 MHz configuration leaves six survivors, four of them
known from release 1.3 (1, 96, 104, 105) and two new in control logic: 93
(frequency_estimator.sv:211, segment_count != 0 stuck at 1) and 109
(search_control.sv:314, prepare_state == PREPARE_IDLE stuck at 0). 109
survived because the locked testbench's core_reset run, cut 67 cycles after
a tag line, then reset the core before the detection and no longer during a
search. Commit 4e4ae95, after the record, adds
the extra bench's reset_in_search run, which fails with 109 applied by hand
(hypothesis 0 in beat 2, where 5 is expected); a mutant run at that commit
(`signoff run signoff/shaula_acq.toml --only lock,design,coverage,mutants`) gives 29 of 30 and 16 of 20 in control logic with 109 caught, and 15 of 20 from the main testbench alone, which binds at a release. 93 passes the new run as well. It changes product_active only when
a segment arrives with segment_count 0 while a product is under way, and no
input was found that does so; that it is equivalent was not proved.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

make signoff then ran the project's own checks on the final layout:

- clock insertion at ss 3.361 ns (hr) and 3.434 ns (lr) against 3.5 ns, tt
  1.881 and 1.922 ns, ff 1.270 and 1.297 ns, skew 0.548 ns at ss, 0.296 ns
  at tt and 0.201 ns at ff against 0.6 ns (scripts/clock_insertion.tcl);
- the rate-switch runs on the routed netlist with SDF pass at clk_hr 12.033
  and 10.033 ns (narrowest phase 6.001 and 5.001 ns, clk_core high at ff,
  settle 7.01 clk_lr at ss), and the four runs at exactly 12.000 and
  10.000 ns miss as before (5.985 and 4.985 ns, clk_core high at ff),
  which signoff/pending lists;
- the scan flush (9 of 9, 14,233 scan flops), scan entry with its three
  planted faults, scan exit, reset_x in hr and lr, latency 2,056 in both
  modes at both grades, and the write pipelines at 0.465 ns worst (6 of
  3,271 pins over 0.45 ns, none over 0.5 ns); the view check had passed 15
  of 15 views (125,994 instances) before the sign-off.

The RTL checks that make signoff runs last pass as well: write copies with
both planted faults caught, the timeline with detect at n0 + 263 and a
margin of 319 cycles, the clock-gating check on 12 runs with its four
planted faults caught, the correlator and the replace test with their
planted faults caught, the detector bench, whose four detection runs fail
with the previous rule planted, and the comparison with the live gate held
open, every port equal in 5,826 sweep runs and 377 threshold-packet runs.
The same checks were also run beside the make from the same clone, with
the same results. make exited 1 at 04:51 for the two sign-off verdicts and
the four exact-period runs.

Second recorded attempt
-----------------------

Cause and fix
~~~~~~~~~~~~~

The tree stage sized each level's driver on placement estimates with no
bound on its load, so one far column's second-level clkinv_16 was left with
six loads over 970 um. flow/cts.tcl now holds every driver of the tree's
levels to an estimated 0.42 pF. A group over it is cut along its longer
side into parts that each get a driver of their own at their centroid, so
a column may have several roots. On the first attempt's placement 12
groups were cut, two of them column roots, the worst level net estimated
on the placement went from 0.613 to 0.438 ns at ss, and the trim's spread
from 0.619 to 0.581 ns.

Routed after the new tree, the spine's first segment read 0.513 ns of slew
at ss, with 0.166 pF of coupling against 0.137 pF on the first attempt.
flow/global_route.tcl therefore puts the seven spine nets on a rule of
double spacing (0.6 um on met3 and met4) before global route, and the
segment then read 0.437 ns on the detailed route's extraction at ss (0.441
ns on the third attempt's hand-off SPEF, by scripts/spine_report.tcl).

The locked testbench's core_reset run now cuts the workload DETECT_OFFSET +
27 cycles after the tag line, so that the core reset again lands while the
search loads its lanes. With it the run fails with mutant 109 applied by
hand (estimate beat 8 differs), and passes without it.

The layout run
~~~~~~~~~~~~~~

`make final` ran from the tree stage on in a copy of the first attempt's
build folder on 10 threads, at the flow inputs of commit c5f54d9: the tree
at 06:20, global route with no overflow, -0.48 ns before its repair and
+0.07 ns after at 10 ns, detailed route with 0 violations at 08:26, the
setup ECO +0.103 ns, hold from -0.251 to +0.051 ns at ff, hold in lr
+0.052 ns, the second hold stage from -0.215 to +0.052 ns and the last slew
stage +0.081 ns at ss. The GDS was written at 10:19. The sign-off was
recorded by `make signoff SIGNOFF_FLAGS=--record` of commit 2f60fdf from
10:20, whose commits since c5f54d9 changed signoff/pending alone.

Sign-off
~~~~~~~~

=================================  ==================================  ==================================
check                              83.33 MHz grade (shaula_acq)        100 MHz grade (shaula_acq_100mhz)
=================================  ==================================  ==================================
verdict                            **SIGNOFF PASS shaula_acq: 30       **SIGNOFF PASS shaula_acq_100mhz:
                                   passed**                            30 passed**
slack                              66 of 66; setup +2.0193 ns (hr,     66 of 66; setup +0.0793 ns (hr,
                                   ss), hold +0.0525 ns (hr, ff)       ss), hold +0.0525 ns (hr, ff)
electrical                         28 of 28                            28 of 28
power on the workload              133.12 mW (goal 147 mW)             159.68 mW
IR drop                            0.052% on VDD (0.94 mV)             0.062% on VDD (1.12 mV)
mutants                            29 of 30, 16 of 20 control          the same draw
routing, antenna, DRC, LVS         6 of 6, 1 of 1, 3 of 3, 10 of 10    the same
=================================  ==================================  ==================================

The mutant survivors were 1, 93, 96, 104 and 105, so 109 was caught. The
verdict lines are in runs/reports/signoff_release_1_4_attempt2.txt and the
worst paths in runs/reports/worst_paths_release_1_4_attempt2.txt and
runs/reports/worst_paths_release_1_4_attempt2_100mhz.txt.

The skew miss
~~~~~~~~~~~~~

The project's clock insertion check failed at ss in both modes:

.. code-block:: text

   hr: clock_insertion: ss_100C_1v60: 14245 clock pins, insertion 3.246 ns at u_search.u_frequency.previous_x_im[12]$_DFFE_PP_/CLK (limit 3.5), skew 0.640 ns from u_delay.u_bank1.u_macro/clk1 (limit 0.6): FAIL
   lr: clock_insertion: ss_100C_1v60: 14245 clock pins, insertion 3.325 ns at u_search.u_frequency.previous_x_im[12]$_DFFE_PP_/CLK (limit 3.5), skew 0.640 ns from u_delay.u_bank1.u_macro/clk1 (limit 0.6): FAIL

At tt the skew was 0.331 and 0.344 ns, at ff 0.212 and 0.221 ns. Read by
subtree on the sign-off's ss extraction, the far east column below
clock_core_499 (459 clock pins) spanned 2.453 to 2.589 ns without derates,
while every other column's earliest pin was at 2.534 ns or later and the
gated search column reached 3.093 ns. The trim had balanced the columns on
placement parasitics, before the spine's spacing rule was laid at global
route, and 51 pins of that one column were more than 0.6 ns ahead of the
latest. The rest of the own checks passed as in the first attempt, but
for the four exact-period rate-switch runs, which signoff/pending lists.
make exited 2 at 12:11.

A routed ECO stage, flow/eco_skew.tcl, was added for this miss (Third
recorded attempt).

Third recorded attempt
----------------------

Cause and fix
~~~~~~~~~~~~~

flow/eco_skew.tcl is the stage 5_3_8_skew between the last slew stage and
the final database. It reads the slew stage's wires extracted at ss and the
arrival at every clock pin of clk_acq without derates. While the spread is
over 0.56 ns, it takes the earliest pin's highest tree inverter whose latest
pin is at least 0.3 ns ahead of the overall latest, and moves it one drive
step down (clkinv_16 to 8 to 4 to 2, so no edge changes sense). A step is
kept only if it narrows the spread and leaves every slew at that inverter's
pins within 0.45 ns. The changed nets are routed again incrementally, with
the antenna rounds of the other ECO stages.

.. code-block:: text

   eco_skew: skew 0.640 ns at ss, earliest u_delay.u_bank1.u_macro/clk1 at 2.452 ns, latest 3.091 ns
   eco_skew: clock_core_499 sky130_fd_sc_hd__clkinv_16 -> sky130_fd_sc_hd__clkinv_8, skew 0.640 -> 0.548 ns, slew 0.290 ns
   eco: 2 nets changed
   eco: 0 router violations
   eco: 0 antenna nets

The pins below the column root clock_core_499 now arrive about 0.10 ns
later. The other load of the spine net above it is the gated search column,
which holds the latest pins, and it arrives about 0.03 ns earlier, because
the smaller inverter loads that net less. Before the run, the same resize on the second
attempt's sign-off extraction gave setup +0.079 to +0.057 ns at ss and
10.0 ns in hr, and hold at ff unchanged at +0.052 ns.

The layout run and the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`make final views-handoff` ran at commit cb53b4e on 8 threads in a copy of
the second attempt's build folder, so only the new stage and what follows it
ran: the extraction of 5_3_7_slew at ss, the skew stage (15:41 to 15:52,
611 s), the final database and GDS at 15:53 and the views. `make signoff
SIGNOFF_FLAGS=--record` of the same commit then ran from 16:12 in a clean
clone with the locked files beside it, whose build folder was that folder,
and make redid no stage.

=================================  ==================================  ==================================
check                              83.33 MHz grade (shaula_acq)        100 MHz grade (shaula_acq_100mhz)
=================================  ==================================  ==================================
verdict                            **SIGNOFF PASS shaula_acq: 30       **SIGNOFF PASS shaula_acq_100mhz:
                                   passed**                            30 passed**
slack                              66 of 66; setup +1.9888 ns (hr,     66 of 66; setup +0.0488 ns (hr,
                                   ss), hold +0.0525 ns (hr, ff)       ss), hold +0.0525 ns (hr, ff)
electrical                         28 of 28                            28 of 28
power on the workload              133.11 mW (goal 147 mW)             159.67 mW
IR drop                            0.052% on VDD (0.94 mV)             0.062% on VDD (1.12 mV)
bench, coverage                    17 of 17; 98.9% of lines and 99.0%  the same
                                   of branches by the main bench
mutants                            29 of 30, 16 of 20 control          the same draw
equiv, rtl, gatesim                6 of 6, 7 of 7, 24 of 24            the same
routing, antenna, DRC, LVS         6 of 6, 1 of 1, 3 of 3, 10 of 10    the same
cells                              100,887 synthesized, 126,040 in     the same netlist
                                   the hand-off netlist
=================================  ==================================  ==================================

The mutant survivors are 1, 93, 96, 104 and 105. The verdict lines are in
runs/reports/signoff_release_1_4.txt and the worst paths in
runs/reports/worst_paths_release_1_4.txt and
runs/reports/worst_paths_release_1_4_100mhz.txt. The figures of both runs
are in runs/signoff.csv, and the layout picture is runs/layout.png.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

make signoff ran the project's own checks on the final layout beside the
two sign-off runs (build/shaula_acq/logs/checks.log of the run):

.. code-block:: text

   hr: clock_insertion: ss_100C_1v60: 14245 clock pins, insertion 3.212 ns at u_search.u_frequency.previous_x_im[12]$_DFFE_PP_/CLK (limit 3.5), skew 0.540 ns from clock_resumed$_DFF_P_/CLK (limit 0.6): pass
   lr: clock_insertion: ss_100C_1v60: 14245 clock pins, insertion 3.291 ns at u_search.u_frequency.previous_x_im[12]$_DFFE_PP_/CLK (limit 3.5), skew 0.562 ns from clock_resumed$_DFF_P_/CLK (limit 0.6): pass

- clock insertion and skew pass in both modes at every corner: at tt 1.793
  and 1.837 ns with 0.312 and 0.324 ns of skew, at ff 1.194 and 1.222 ns
  with 0.198 and 0.207 ns (hr and lr);
- the rate-switch runs on the routed netlist with SDF pass at clk_hr 12.033
  and 10.033 ns (narrowest phase 6.001 and 5.001 ns, clk_core high at ff,
  settle at most 7.02 clk_lr at ss), and the four runs at exactly 12.000
  and 10.000 ns miss as before (5.985 and 4.985 ns, clk_core high at ff),
  which signoff/pending lists;
- the scan flush (9 of 9, 14,233 scan flops), scan entry with its three
  planted faults caught, scan exit, reset_x in hr and lr, latency 2,056 in
  both modes at both grades, the write pipelines at 0.469 ns worst (1 of
  3,375 pins over 0.45 ns, none over 0.5 ns), and the view check, 15 of 15
  views (126,040 instances, model insertion ratio 1.000 at every corner);
- the RTL checks: write copies with both planted faults caught, the
  timeline with detect at n0 + 263 and a margin of 319 cycles, the
  clock-gating check on 12 runs with its four planted faults caught, the
  correlator and the replace test with their planted faults caught, the
  detector bench, whose four detection runs fail with the previous rule
  planted, and the comparison with the live gate held open, every port
  equal in 5,826 sweep runs and 377 threshold-packet runs.

make exited 2 at 17:45 for the four exact-period rate-switch runs alone.

The 100 MHz grade's worst setup path, +0.0488 ns at ss in hr, runs from
the core reset synchronizer (u_reset.u_sync.data_out) to the enable of the
search gate u_search_gate.u_cell_492. The same path class was the worst in
the first attempt at 12.0 ns. The estimate before the run, on the second
attempt's extraction, was +0.057 ns.

