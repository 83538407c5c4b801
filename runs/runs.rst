Runs
====

One row for each run of the flow that decided something. WNS and TNS are setup
figures at ss_100C_1v60 in mode hr with ideal clocks and placement parasitics,
in ns. Hold, overflow and DRC are not measured before routing.

==============================  ==================  ======  =====  ======  ========  ===  =============================
run                             stage reached       WNS     TNS    hold    overflow  DRC  std-cell area
==============================  ==================  ======  =====  ======  ========  ===  =============================
synthesis sweep, LANES 3-6      synthesis           n/a     n/a    n/a     n/a       n/a  see record
first placement, LANES 4        global placement    -0.68   -45.2  n/a     n/a       n/a  1.44 mm2 placed
first placement, LANES 3        detailed placement  +0.62   0.00   n/a     n/a       n/a  0.96 mm2 (51%)
trial tree 1, LANES 3           trial clock tree    -3.88   -3.88  n/a     n/a       n/a  insertion 11.1 ns
trial tree 2, LANES 3           trial clock tree    n/a     n/a    n/a     n/a       n/a  insertion 8.26 ns
designed tree                   clock tree, repair  +0.20   0.00   -0.13   n/a       n/a  2.71 mm2 (51%)
global route 0.45/0.35/0.1/0.1  global route        n/a     n/a    n/a     13        n/a  antenna reroute stopped
global route 0.45/0.15/0/0      global route        -0.28   -0.35  n/a     0         n/a  5.22 m global wire
detailed route                  detailed route      -0.244  n/a    -0.255  0         0    15 antenna nets left
ECO for hold                    routed ECO          n/a     n/a    n/a     n/a       0    18 hold endpoints fixed at ff
second pass, arrays named       synthesis           n/a     n/a    n/a     n/a       n/a  94,755 cells
second pass, tree and repair    clock tree, repair  +0.16   0.00   0.00    n/a       n/a  2.70 mm2 (51%)
second pass, repair at GRT      global route        -0.01   -0.01  n/a     11        n/a  178 buffers for slew
second pass, detailed route     detailed route      +0.019  0.00   n/a     0         0    19 antenna nets
second pass, two-session ECO    routed ECO          +0.059  0.00   +0.050  n/a       0    4 antenna nets
second pass, sign-off           final               +0.481  0.00   -0.031  n/a       0    runs/reports/signoff_record_run.txt
third pass, two-stage mux       synthesis           n/a     n/a    n/a     n/a       n/a  95,021 cells (-nofsm)
third pass, placement           detailed placement  -1.00   -102   n/a     n/a       n/a  2.69 mm2 (51%), 504 pin buffers
third pass, tree and repair     clock tree, repair  +0.10   0.00   +0.10   n/a       n/a  insertion 3.419 ns placed
third pass, repair at GRT       global route        +0.12   0.00   +0.35   19        n/a  clock nets on the double rule
third pass, detailed route      detailed route      n/a     n/a    n/a     0         0    765 nets left unwired (GRT-0183)
third pass, ECO hr and lr       routed ECO          +0.293  0.00   +0.052  n/a       0    hold repaired in hr and in lr
third pass, unwired nets        routed ECO          n/a     n/a    n/a     n/a       0    765 nets routed, 0 antenna nets
fourth pass, tree and repair    clock tree, repair  +0.00   0.00   +0.10   n/a       n/a  insertion 3.074 ns placed
fourth pass, repair at GRT      global route        +0.05   0.00   +0.32   3         n/a  clock nets on the default rule, 2 min
fourth pass, detailed route     detailed route      n/a     n/a    n/a     0         0    insertion 3.080 ns, skew 0.509 ns
fourth pass, ECO hr and lr      routed ECO          +0.086  0.00   +0.051  n/a       0    0 antenna nets, 54 slew pins
fourth pass, unwired nets       routed ECO          n/a     n/a    n/a     n/a       0    0 nets without wires
fourth pass, slew ECO           routed ECO          n/a     n/a    n/a     n/a       0    26 cells, slew pins 127 -> 87 at ss
fifth pass, bmuxmap             synthesis           n/a     n/a    n/a     n/a       n/a  94,796 cells, no unnamed flop
fifth pass, tree and repair     clock tree, repair  +0.11   0.00   +0.10   n/a       n/a  insertion 3.161 ns placed, skew 0.490
fifth pass, repair at GRT       global route        +0.02   0.00   +0.51   14        n/a  insertion 3.151 ns, skew 0.450 on GRT
fifth pass, detailed route      detailed route      +0.113  0.00   -0.220  0         0    insertion 3.130 ns, skew 0.468 ns
fifth pass, ECO hr and lr       routed ECO          +0.164  0.00   +0.078  n/a       0    0 antenna nets, 29 hold endpoints fixed
fifth pass, slew ECO            routed ECO          n/a     n/a    n/a     n/a       0    14 repeaters, slew pins 86 -> 60 at ss
fifth pass, first sign-off      final               +0.155  0.00   -0.085  n/a       0    runs/reports/signoff_pass5.txt
fifth pass, hold after slew     routed ECO          n/a     n/a    +0.080  n/a       0    1 cell, m_axis_tdata[1] repaired
fifth pass, sign-off            final               +0.155  0.00   +0.078  n/a       0    runs/reports/signoff_pass5_final.txt
sixth pass trial, copies kept   synthesis           n/a     n/a    n/a     n/a       n/a  copies took the window's loads
sixth pass trial                global route        +0.08   0.00   n/a     0         n/a  0 of 2,652 pipeline pins > 0.45 ns
sixth pass, copies as dfxtp_2   synthesis           n/a     n/a    n/a     n/a       n/a  94,705 cells
sixth pass, placement           detailed placement  -1.13   -65.8  n/a     n/a       n/a  110 nets planned, 322 repeaters
sixth pass, tree and repair     clock tree, repair  +0.01   0.00   +0.10   n/a       n/a  insertion 3.067 ns placed, skew 0.373
sixth pass, repair at GRT       global route        +0.09   0.00   +0.38   0         n/a  pipelines 0.444 ns worst, 336 antenna nets
sixth pass, detailed route      detailed route      n/a     n/a    n/a     0         0    insertion 3.237 ns, skew 0.567 ns
sixth pass, ECO hr and lr       routed ECO          +0.178  0.00   +0.067  n/a       0    0 antenna nets, 0 hold endpoints left
sixth pass, first slew ECO      routed ECO          n/a     n/a    n/a     n/a       0    0 pin repeaters, 17 slew pins at ss
sixth pass, tree nets split     routed ECO          n/a     n/a    n/a     n/a       0    5 tree nets, 1 port: 0 slew pins at ss
sixth pass, port keeps its net  routed ECO          n/a     n/a    n/a     n/a       0    0 slew pins at ss, no loop
sixth pass, sign-off            final               +0.123  0.00   +0.054  n/a       0    runs/reports/signoff_pass6.txt
faded ECO, two 0.85 mm legs     functional ECO      n/a     n/a    n/a     n/a       0    1 antenna pin, 11 diodes not placed
faded ECO, one port delay       final               +0.123  0.00   -0.239  n/a       0    bit 19 output hold at ff missed
faded ECO, or2_2 at 8 threads   functional ECO      +0.123  0.00   n/a     n/a       0    0.50 ns slew on faded_any at ss
release 1.1, base rebuilt       final               +0.123  0.00   +0.054  n/a       0    release 1.0's figures, from 709fdf3
release 1.1, faded ECO          functional ECO      +0.123  0.00   +0.055  n/a       0    17 cells, 34 nets, 339 s
release 1.1, sign-off           final               +0.123  0.00   +0.054  n/a       0    runs/reports/signoff_release_1_1.txt
gated run A, antiphase gates    routed ECO          +0.132  0.00   n/a     n/a       0    126.43 mW; gates in antiphase (G2)
gated run B, tree repair        clock tree, repair  +0.06   0.00   +0.10   n/a       n/a  placed spread 0.515 ns at ss
gated run B, repair at GRT      global route        +0.05   0.00   +0.46   0         n/a  -0.42 before repair
gated run B, final              final               +0.037  0.00   +0.056  n/a       0    insertion 3.295, skew 0.488 (lr, ss)
gated run B, sign-off --only    final               +0.338  0.00   +0.055  n/a       0    runs/reports/signoff_gated_pass1.txt
gated tree trials, 32 copies    trial clock tree    n/a     n/a    n/a     n/a       n/a  spread 0.467 ns with pads
release 1.2, tree and repair    clock tree, repair  -0.73   -129   +0.10   n/a       n/a  test_mode to the gate enables; spread 0.467
release 1.2, repair at GRT      global route        -0.04   -0.5   +0.39   0         n/a  -0.81 before repair, same path
release 1.2, detailed route     detailed route      -0.175  -4.44  n/a     0         0    setup ECO stopped: GRT-0703 (start 3)
release 1.2, ECOs to final      routed ECO          +0.130  0.00   +0.078  n/a       0    start 4; sign-off: 17 slew pins at ss
release 1.2, last slew stage    routed ECO          n/a     n/a    n/a     n/a       0    6 repeaters, 12 nets (start 5)
release 1.2, sign-off           final               +0.271  0.00   +0.078  n/a       0    runs/reports/signoff_release_1_2.txt
1.2 RTL at 10 ns, placement     detailed placement  -0.454  -1.44  n/a     n/a       n/a  94,581 cells; runs/speed_grade.rst
1.2 RTL at 10 ns, tree repair   clock tree, repair  -0.208  n/a    n/a     n/a       n/a  hr SDC; 512 gate enables +0.168
1.3 RTL, placement              detailed placement  +0.17   0.00   n/a     n/a       n/a  the RTL's build, 7b8f804; 96,405 cells
1.3 dev run 1, placement        detailed placement  +0.38   0.00   n/a     n/a       n/a  flow SDC; 100,257 cells (23b02df)
1.3 dev run 1, tree, repair     clock tree, repair  +0.12   0.00   +0.09   n/a       n/a  hold after 4_cts in hr
1.3 dev run 1, repair at GRT    global route        +0.05   0.00   +0.45   n/a       n/a  -0.62 before repair
1.3 dev run 1, detailed route   detailed route      -0.306  -10.4  n/a     n/a       n/a  extracted at ss
1.3 dev run 1, ECOs             routed ECO          +0.075  0.00   +0.058  n/a       n/a  slew stage: DRT-0352, SCE 40 ns
1.3 dev run 2, tree, repair     clock tree, repair  +0.14   0.00   +0.09   n/a       n/a  94 buffers on 36 nets (SCE)
1.3 dev run 2, repair at GRT    global route        +0.08   0.00   +0.41   n/a       n/a  -0.71 before repair
1.3 dev run 2, detailed route   detailed route      -0.269  -7.70  n/a     n/a       n/a  extracted at ss
1.3 dev run 2, ECOs             routed ECO          +0.060  0.00   +0.081  n/a       n/a  slew stage antennas: DRT-0352
1.3 by hand, slew to final      routed ECO          -0.227  -5.77  +0.083  n/a       0    9ee2764 scripts; peak detector enables
1.3 by hand, setup at 5_3_7     routed ECO          -0.087  -1.16  +0.083  n/a       0    the later setup repair, same database
1.3 A1, ECOs to final           routed ECO          -0.224  n/a    +0.083  n/a       0    9ee2764, recorded attempt 1; 10 ns
1.3 A1, sign-off 83.33 MHz      final               +1.713  0.00   +0.080  n/a       0    FAIL: 2 tree pins 0.5085 ns at ss
1.3 A1, sign-off 100 MHz        final               -0.227  -5.70  +0.080  n/a       0    FAIL: slack, electrical (run again)
1.3 A1 trial, tree split        routed ECO          +0.004  0.00   +0.032  n/a       0    upstream spine net 0.60 ns; not kept
1.3 dev run 3, placement        detailed placement  -0.32   -0.83  n/a     n/a       n/a  b56e2ba; 100,707 cells
1.3 dev run 3, tree, repair     clock tree, repair  +0.10   0.00   +0.10   n/a       n/a  hold in hr after 4_cts
1.3 dev run 3, repair at GRT    global route        +0.10   0.00   +0.40   0         n/a  -0.62 before repair
1.3 A2, placement               detailed placement  -0.32   -0.83  n/a     n/a       n/a  1d02ab0, attempt 2; 100,707 cells
1.3 A2, tree, repair            clock tree, repair  +0.10   0.00   +0.10   n/a       n/a  far nets 0.39, 0.32 ns slew (est.)
1.3 A2, repair at GRT           global route        +0.01   0.00   +0.38   0         n/a  -0.62 before repair
1.3 A2, detailed route          detailed route      +0.041  0.00   n/a     0         0    extracted at ss, before the ECOs
1.3 A2, ECOs to final           routed ECO          +0.068  n/a    +0.076  n/a       0    hold -0.156 before its stage
1.3 A2, sign-off 100 MHz        final               +0.069  0.00   +0.075  n/a       0    FAIL: 2 pending rows now pass
1.3 A3, placement               detailed placement  -0.32   -0.83  n/a     n/a       n/a  a376f26, attempt 3; 100,707 cells
1.3 A3, tree, repair            clock tree, repair  +0.10   0.00   +0.10   n/a       n/a  trim spread 0.546 ns (est.)
1.3 A3, repair at GRT           global route        +0.01   0.00   +0.43   0         n/a  -0.62 before repair
1.3 A3, detailed route          detailed route      +0.054  0.00   n/a     0         0    extracted at ss, before the ECOs
1.3 A3, ECOs to final           routed ECO          +0.069  n/a    +0.076  n/a       0    hold -0.151 before its stage
1.3 A3, sign-off 83.33 MHz      final               +2.009  0.00   +0.075  n/a       0    SIGNOFF PASS, 30 passed
1.3 A3, sign-off 100 MHz        final               +0.069  0.00   +0.075  n/a       0    SIGNOFF PASS, 30 passed
1.4 A1, placement               detailed placement  +0.37   0.00   n/a     n/a       n/a  cee2076; 100,893 cells
1.4 A1, tree, repair            clock tree, repair  +0.11   0.00   +0.10   n/a       n/a  trim spread 0.619 ns (est.)
1.4 A1, repair at GRT           global route        +0.01   0.00   +0.35   0         n/a  -0.54 before repair
1.4 A1, detailed route          detailed route      +0.234  0.00   n/a     0         0    extracted at ss, before the ECOs
1.4 A1, ECOs to final           routed ECO          +0.086  n/a    +0.070  n/a       0    hold -0.218 before its stage
1.4 A1, sign-off 83.33 MHz      final               +2.026  0.00   +0.069  n/a       0    SIGNOFF FAIL, electrical
1.4 A1, sign-off 100 MHz        final               +0.086  0.00   +0.069  n/a       0    SIGNOFF FAIL, electrical
1.4 A2, tree, repair            clock tree, repair  +0.12   0.00   +0.10   n/a       n/a  390378a; trim spread 0.581 ns (est.)
1.4 A2, repair at GRT           global route        +0.07   0.00   +0.35   0         n/a  -0.48 before repair; spine NDR
1.4 A2, detailed route          detailed route      +0.103  0.00   n/a     0         0    extracted at ss, before the ECOs
1.4 A2, ECOs to final           routed ECO          +0.081  n/a    +0.052  n/a       0    hold -0.251 before its stage
1.4 A2, sign-off 83.33 MHz      final               +2.019  0.00   +0.052  n/a       0    SIGNOFF PASS; own skew 0.640
1.4 A2, sign-off 100 MHz        final               +0.079  0.00   +0.052  n/a       0    SIGNOFF PASS; own skew 0.640
1.4 A3, skew stage              routed ECO          n/a     n/a    n/a     n/a       0    cb53b4e; clock_core_499 to clkinv_8, skew 0.548 (est.)
1.4 A3, sign-off 83.33 MHz      final               +1.989  0.00   +0.052  n/a       0    SIGNOFF PASS, 30 passed; skew 0.540/0.562
1.4 A3, sign-off 100 MHz        final               +0.049  0.00   +0.052  n/a       0    SIGNOFF PASS, 30 passed
==============================  ==================  ======  =====  ======  ========  ===  =============================

From the designed tree on, setup is at ss with slow libraries alone and hold at
ff with fast libraries alone, with propagated clocks. The detailed-route row
gives sign-off's figures on 5_2_route.odb (runs/reports/signoff_timing_route.txt);
the global-route row mixes both corners and is not a sign-off figure.

In the second pass the detailed-route and ECO rows are the flow's own
sessions with wires extracted by the kit's OpenRCX rules (max at ss, min at
ff), which gave sign-off's figures on the first layout. The global-route row
loads the slow corner alone. The sign-off row is the full run that wrote
runs/signoff.csv.

The third pass ran from a clean checkout into an empty build folder with
14 threads, as `make signoff SIGNOFF_FLAGS=--record`. It stopped twice and was
resumed from the stage that changed: at the hold ECO (DRT-0206 on the tree's
nets, fixed by routing them again, commit 1c8abf5), and at hand-off, where the
view check found 765 nets without wires. Those nets had lost their wires in
the antenna repair after detailed routing, which stopped in its incremental
global route (GRT-0183) with the tree's non-default rule in place. The stage
flow/eco_opens.tcl now routes them; its result was made by that script, run
by hand on the clean run's 5_3_eco.odb with a comment that differs from the
committed one, and copied into the build folder before make went on. The
ECO rows are the flow's own sessions with wires extracted by the kit's rules.
Sign-off on the result (runs/reports/signoff_pass3_partial.txt) found 96 tree
nets open, the nets the hold ECO routed again, though the router reported no
violation.

The fourth pass ran from a clean checkout into an empty build folder with
12 threads, as `make signoff SIGNOFF_FLAGS=--record`, from commit a77fbe6
through placement. The clone then moved to the commits of the rebuilt tree,
whose stages through placement have the same inputs. It was stopped and
started again from the clock tree stage three times, on the clock figures of
its first detailed route (commit 6fdc0fc, 0.769 ns of skew at ss), on the
tree stage stopping on a variable that an edit had dropped, and on the east
column roots' slew (runs/clock_tree_closure.rst); the last start, at commit
e6ff768, ran to the end. The detailed-route row reads
scripts/clock_insertion.tcl on 5_2_1_first_route.odb at ss in hr. make
stopped at views-handoff, whose view check failed on the models' clock
insertion (runs/reports/signoff_pass4.txt gives the lines), so the sign-off
run and the project's own checks were started by hand with the commands of
the signoff target. That run ended SIGNOFF FAIL on rtl and slew
(runs/reports/signoff_pass4.txt). flow/eco_slew.tcl was then written and run
on the clean run's 5_3_4_opens.odb outside make, at 4 threads, and its
result copied into the build folder; make built final, GDS and views from it
(commit 5d5a251), the view check stopped make again, and the second sign-off
run and own checks were started by hand as before
(runs/reports/signoff_pass4_eco.txt).

The fifth pass ran from a clean checkout into an empty build folder with 12
threads, as `make views-handoff` and then `make signoff
SIGNOFF_FLAGS=--record`, from commit dda0945. Its slew ECO stage was changed
(commit a8c73d3) while the run was in detailed routing, after two trials of
the earlier version on the fourth pass's database had stopped in the antenna
round (DRT-0352); only flow/eco_slew.tcl differs, and the run picked the new
version up when it reached that stage, since make stamps a stage's sources as
it reaches them. make views-handoff took 2 hours 1 minute and its view check
passed. The first sign-off run ended SIGNOFF FAIL on output hold at ff: the
slew ECO, which loads ss alone, had made the hold ECO's delay cell hold49940 a
buf_2. A hold stage after the slew ECO was added (commit 4e29409), and make
signoff in the same folder rebuilt from 5_3_5_slew.odb onward, since the
earlier stages' sources had not changed; that run ended SIGNOFF OPEN. The
slew ECO row gives sign-off's count (the stage's input read 86 by the flow's
own count). The global-route row gives the overflow of the first global
route. The tree and detailed-route insertion figures are
scripts/clock_insertion.tcl at ss in hr (placement estimates on 4_cts.odb,
extracted wires on 5_2_1_first_route.odb); the global-route one reads the same
arrivals in a diagnostic session on 5_1_global_route.odb with global-route
parasitics.

The sixth pass built the banks' write pipelines (runs/write_pipelines.rst).
Two trials on scratch builds came first. In the first, synthesis had merged
the correlator's window registers into the kept copies, which then drove the
correlator from the edge channels; the copies are now mapped to dfxtp_2 in
the naming hook. The second ran to global route with no overflow and no
pipeline pin over 0.45 ns at ss. The pass then ran from a clean clone of
commit d21308c into an empty build folder with 12 threads, with the locked
limits beside the clone, as `make views-handoff`. Its slew ECO left 17 pins
over the limit at ss, found by the flow's own count on 5_3_5_slew.odb: the
heads of three column branches for the channel pins, which drove one net
round both macro rows, scan_out[7], and one antenna diode. The slew stage
then split the tree nets into both channels and put a repeater into the far
output port (commit 03c953d), and make rebuilt from 5_3_5_slew.odb onward.
An electrical-only sign-off run on that layout found no slew pin, so the slew
row left the pending list (commit d747719). The recorded sign-off run on it
failed structure and equiv on a loop through scan_out[7], because the port had
moved to the repeater's new net and the netlist joined the old net to the port
by its name; it was stopped. The port now keeps its net (commit f0e378c),
make rebuilt from 5_3_5_slew.odb again, and the recorded run of
`make signoff SIGNOFF_FLAGS=--record` at f0e378c is the pass's sign-off.
No stage was edited while make ran. The detailed-route row reads
scripts/clock_insertion.tcl on 5_2_1_first_route.odb at ss in hr.

The faded ECO was developed on the sixth pass's final database
(runs/eco_faded.rst). Its first layout left one antenna pin on a 0.85 mm leg
that the router's diodes could not be placed for, and its first sign-off
run missed output hold at ff on m_axis_tuser[19] by 0.239 ns with one delay
cell; a build at 8 threads then read 0.50 ns of slew on the or2_2's net. The
ECO rows give the block's worst setup and hold from flow/eco_faded_check.tcl
and sign-off. Release 1.1 was then recorded from a clean clone
(runs/release_1_1.rst): release 1.0 rebuilt from 709fdf3 with the sixth
pass's figures, the ECO at 12 threads, and `make signoff
SIGNOFF_FLAGS=--record` at 1ab5431.

The gated rows are release 1.2's development runs (runs/gated_pass1.rst):
run A with the column gates in antiphase, run B with them in phase, and
the sign-off command with ``--only`` on run B's final database, which found
clock-root and data slew at ss and register clock slew at tt over their
limits. The trial row is the tree stage with 32 gate copies under each
gated inverter and padding on the middle columns, on the release run's
placement, whose figures the flow's trim printed.

The rows at 10 ns are release 1.3's development (runs/speed_grade.rst). The
two of release 1.2's RTL time the hr sign-off SDC on the flow's databases;
the development run's rows are the flow's own sessions with the flow SDC.
Release 1.2's tree-stage TNS, -128.8 ns, is shown rounded. The A1, A2 and
A3 rows are release 1.3's recorded attempts 1 to 3 (runs/release_1_3.rst);
their sign-off rows are the command's figures, the rest the flow's own
sessions at 10 ns. The 1.4 A1 rows are release 1.4's first recorded
attempt (runs/release_1_4.rst), read in the same way; its detailed route
row is the setup ECO session's first report on the extracted wires.

The release 1.2 rows are the release run (runs/release_1_2.rst). Up to
detailed route they are the flow's own sessions with the flow SDC, in which
test_mode's path to the gate enables is the worst; sign-off holds test_mode
by case analysis, and the setup ECO takes that path as false, so the ECO row
gives its own session's figure without it. The sign-off row is the recorded
run.

Records: synthesis_lanes.rst, placement_first.rst, trial_clock_tree.rst,
clock_tree.rst, routing_first.rst, rtl_names.rst, clock_tree_leaves.rst,
eco_routed.rst, clock_tree_closure.rst, slew_closure.rst, write_pipelines.rst,
eco_faded.rst, release_1_1.rst, tree_trial.rst, power.rst, gated_pass1.rst,
release_1_2.rst, speed_grade.rst, release_1_3.rst, release_1_4.rst.
