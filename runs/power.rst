Power on the workload
=====================

The sign-off power check measures release 1.1 at 183.67 mW on the bench's
workload run (``+test=workload``, seed 1, clk_hr at 12 ns) at tt_025C_1v80,
with the macros at their Liberty power plus the 6 mW per macro that the
specification states (Power grid). This record breaks that figure down by
unit and by kind, so that the clock gating planned for release 1.2 can be
checked against it before any RTL changes.

Measurement
-----------

``make power-breakdown`` runs scripts/power_breakdown.py with its OpenROAD
part, scripts/power_breakdown.tcl. It writes the final database's netlist
without the physical cells, runs the locked bench on that netlist in Verilator
(kit cell models, zero delay), and dumps a SAIF of every cell pin over the
whole run. OpenROAD then reads the sky130hd Liberty at tt_025C_1v80, the SRAM
Liberty, the database and its tt SPEF, defines the run's clocks (propagated)
and the specification's port conditions, reads the SAIF and reports the power
of every instance. The registers are then reported once more with only their
clock pins toggling, each pin keeping its duty. That internal power is what
the clock edges cost, and the rest of a register's power is counted under
registers. A probe bound into the same run writes, for each clk_hr cycle,
which units' registers changed and the state of the search controller and the
flywheel.

The script fails when the bench does not pass on the netlist, when a pin of a
functional cell has no activity from the SAIF, when the instances do not add
up to report_power's total, and, given ``POWER_REFERENCE``, when its total is
more than 1% from that figure. Two of these were seen to fail on bad input.
With ``--reference 150`` on the tables of the run below it printed
"183.36 mW is outside 1.0% of 150.0 mW" and exited 1. With the entries of one
cell (_083462_) taken out of the SAIF it exited 1 with "3 pins of functional
cells have no activity, for example _083462_/A".

Release 1.1's layout was measured at commit 9561414 with

::

    make power-breakdown BUILD_DIR=<build> NUM_CORES=4 \
      POWER_DB=<release 1.1 clone>/build/shaula_acq/eco_faded/final.odb \
      POWER_SPEF=<release 1.1 clone>/build/shaula_acq/eco_faded/handoff/shaula_acq_tt_025C_1v80.spef \
      POWER_DIR=<build>/rel11 POWER_REFERENCE=183.67

The database and SPEF are those of the recorded run of release 1.1
(runs/release_1_1.rst): the faded ECO's final database and the tt SPEF that its
view step extracted with the kit's nominal rules. The SRAM Liberty is the
flow's run-time copy from scripts/prepare_views.py, which changes no power
value. The workload's stimulus (tests/cases/workload/stimulus.hex) has the
SHA-256 0cd568da1820f91686db4ab02531f568e4617857c0e22299fd685ccc31003603, the
same in release 1.1's case folder and in this commit. The run took 765 s with
4 threads: 6 s for the netlist, 365 s to build the simulation, 310 s to run
it, 76 s for the power and 8 s for the tables. The bench printed BENCH PASS
with latency 2,056 on the netlist. Its whole report is
runs/reports/power_release_1_1.txt.

Agreement with the sign-off figure
----------------------------------

The SAIF spans the whole run, 231,744 ns, as the sign-off check's activity
does. 358,278 pins took their activity from it. The 3,221 pins left are the
antenna diodes, which the simulation leaves out.

===========================  ================  ==========
figure, mW                   sign-off check    this run
===========================  ================  ==========
total                        183.67            183.36
internal                     96.98             96.90
switching                    50.58             50.35
leakage                      0.107             0.107
stated macro power           36.00             36.00
registers (sequential)       56.18             56.19
macros                       63.70             63.69
===========================  ================  ==========

The total is 0.17% low, within the script's 1% tolerance. The difference lies
in the logic, 35.47 mW here against 35.81 mW in the sign-off check's
combinational group, and most of it is switching power. The two runs read
separate extractions of the same layout. The sign-off check's clock group
(27.98 mW) matches the clock tree row below.

Breakdown by unit
-----------------

Registers, macros and the cells of the RTL hierarchy (the rate mux's gates and
latches) are counted by name. The clock network is traced from the clock
pins to the registers' clock pins, and its cells outside the rate mux are the
clock tree (the tree stage's ``clock_*`` cells, one input buffer and four
placement buffers on the clock inputs). Every other cell is logic. It is
shared among the units whose register and macro pins its output reaches, in
proportion to the pins that it drives. Only 1.28 mW of logic is shared
between more than one unit. Logic that reaches only ports goes to the units
that drive it. Hold, repair and port buffers are counted in this way with the
units that they serve (hold buffers 0.12 mW, repair, repeater and port
buffers 17.8 mW, synthesis cells 17.6 mW). Buffers that feed only scan inputs and the
scan_out pins are counted as scan. The polarization estimator has no register
of its own, so its logic is counted with the search controller's registers
that it feeds. The top-level row is the clock_resumed register. Fill, decap,
tap and diode cells draw no power in this Liberty.

The clock column holds the clock-pin power of the unit's registers (for the
clock tree, the tree itself). The macros column holds the macros' Liberty
power plus 6 mW for each macro. The last column is the part of the clock
tree that drives the unit's registers, traced back from their clock pins. It
is already inside the clock tree row.

========================  ======  =========  =====  ======  ======  =====  ==========
unit, mW                  clock   registers  logic  macros  total   share  tree to it
========================  ======  =========  =====  ======  ======  =====  ==========
u_correlator              7.84    3.03       21.15  0       32.02   17.5%  5.14
u_combiner                15.95   3.51       0.81   0       20.27   11.1%  7.94
u_peak                    0.64    0.04       0.12   0       0.79    0.4%   0.32
u_flywheel                0.26    0.01       0.02   0       0.29    0.2%   0.12
u_capture                 0.75    0.15       1.65   21.23   23.78   13.0%  0.92
u_delay                   8.41    0.57       4.80   42.46   56.24   30.7%  5.44
u_search.u_lane[0]        2.83    0.22       1.88   0       4.93    2.7%   1.62
u_search.u_lane[1]        2.70    0.20       1.92   0       4.82    2.6%   1.50
u_search.u_lane[2]        2.69    0.20       1.85   0       4.73    2.6%   1.48
u_search.u_frequency      2.09    0.01       0.06   0       2.16    1.2%   1.15
u_search (control)        2.02    0.02       0.13   0       2.18    1.2%   0.98
u_config                  1.09    0.10       0.61   0       1.80    1.0%   0.53
u_east                    0.77    0.04       0.20   0       1.01    0.6%   0.62
u_rate_mux                0.09    0.00       0.00   0       0.09    0.0%   0.04
u_reset                   0.01    0.00       0.00   0       0.01    0.0%   0.11
top level                 0.00    0.00       0.00   0       0.00    0.0%   0.05
scan                      0       0          0.26   0       0.26    0.1%
clock tree                27.98   0          0      0       27.98   15.3%
total                     76.11   8.09       35.47  63.69   183.36  100%
========================  ======  =========  =====  ======  ======  =====  ==========

Breakdown by kind
-----------------

=============================================  ======  =====
kind                                           mW      share
=============================================  ======  =====
clock network: tree 27.98, registers' clock    76.11   41.5%
pins 48.11, rate mux gates 0.02
registers, the rest of their power             8.09    4.4%
logic                                          35.47   19.3%
macros: Liberty 27.69, stated 36.00            63.69   34.7%
total                                          183.36  100%
=============================================  ======  =====

The clock edges cost far more than the registers' data. Of the registers'
56.19 mW, 48.11 mW is their clock pins. Three shift registers stand out:
u_combiner.stored_energy (4,440 flops, 14.69 mW at its clock pins),
u_delay.span_valid (2,047 flops, 6.77 mW, and a value that does not change
while the workload streams) and u_correlator.window (896 flops, 2.96 mW).
Of the tree's 27.98 mW, 26.41 mW is in its 810 ``clock_core`` cells, and the
spine, splits and pad buffers take 1.5 mW. The SRAM Liberty gives the same
energy for every edge at clk0 and clk1 whatever csb and web are, so each
macro draws 4.6 mW from its two clocks alone, accessed or not.

Workload and register activity
------------------------------

The workload is one configuration packet (frame length F = 4,096, window
W = 8, miss limit 3), then four back-to-back frames of 4,096 samples, then
2,072 idle cycles (tests/cases/README.txt). The run has 19,311 clk_hr cycles.
The probe shows the flywheel locking at cycle 1,089 on the first frame's
detection, accepting the next three frames at cycles 5,185, 9,281 and
13,377, and coasting once at 17,481 after the stimulus has ended. It is
locked for 18,222 cycles (94.4%) and never drops out of lock. Each of the four
detections keeps the search busy for 2,016 cycles, from its start edge until
the east output takes the result, 8,064 cycles in all.

The share is the part of the 19,311 cycles in which any register of the unit
changes. The last two columns count those cycles outside the search's busy
span and outside the live detector's planned span (LOCKED and more than
743 + 2W + 40 cycles before the coast decision, 15,046 cycles).

========================  =========  ==============  =====  ============  ============
unit                      registers  cycles changed  share  outside busy  outside span
========================  =========  ==============  =====  ============  ============
u_correlator              2,370      16,734          86.7%  8,670         13,216
u_combiner                4,820      17,177          88.9%  9,113         13,216
u_peak                    183        19,291          99.9%  11,227        15,046
u_flywheel                71         18,222          94.4%  10,158        15,046
u_capture                 217        19,240          99.6%  11,176        15,046
u_delay                   2,541      19,242          99.6%  11,178        15,046
u_search.u_lane[0]        795        5,683           29.4%  3             5,680
u_search.u_lane[1]        755        5,575           28.9%  3             5,572
u_search.u_lane[2]        751        5,575           28.9%  3             5,572
u_search.u_frequency      562        530             2.7%   0             530
u_search (control)        512        5,333           27.6%  5             5,332
u_config                  299        16,708          86.5%  8,644         13,216
u_east                    223        16,699          86.5%  10,081        13,523
u_rate_mux                24         9               0.0%   9             0
u_reset                   2          2               0.0%   2             0
top level                 1          0               0.0%   0             0
========================  =========  ==============  =====  ============  ============

The lanes, the frequency estimator and the search controller change only while
the search is busy. The few cycles outside it are at start-up, before the core
reset is released, and for the controller also the four cycles in which busy
itself falls. The correlator
and combiner change in every cycle that carries a sample.

Check of the release 1.2 plan
-----------------------------

A gate saves at best the clock power of its unit's registers and of the tree
that drives them in every cycle that it is closed, and the data power of the
changes that fall in those cycles. The figures below take the tree to it
from the table above, the closed cycles from the probe, and the data part in
proportion to the unit's changed cycles. They are upper bounds. The gates'
own power, the tree above them and logic fed from ungated units are not
taken off.

==========================================  ==============  =======  =====
gate                                        closed cycles   saves    share
==========================================  ==============  =======  =====
search: lanes and frequency estimator,      11,247 (58.2%)  9.36     5.1%
open while busy
search controller's registers, if all       11,247 (58.2%)  1.75     1.0%
were gated
live detector: correlator and combiner,     15,046 (77.9%)  51.14    27.8%
closed in LOCKED outside the span
all three                                                   62.25    33.9%
==========================================  ==============  =======  =====

The search gate saves clock power only. The lanes and the estimator change in
no cycle outside the busy span, so their data power is spent where the gate
is open. Their clock pins and tree (16.06 mW) are saved in the 58.2% of cycles
without a search. Four detections in 19,311 cycles leave the search idle for
more than half the run. At one detection in every 4,096-cycle frame the
busy span of 2,016 cycles would leave 51% closed. The search controller's
state machine and the registers that it loads at the start edge stay on the
free clock, so its part is less than the 1.75 mW shown.

The live-detector gate carries the plan. A locked frame of 4,096 cycles keeps
the detector for about 743 + 2W + 40 = 799 cycles and closes it for about
3,300. The workload is locked for 94.4% of the run, so the gate is closed in
77.9% of all cycles. The correlator (37.16 mW with its tree) and the combiner
(28.21 mW) could drop by 29.21 mW and 21.93 mW, 10.11 mW and 18.61 mW of it
clock power and the rest data. Release 1.2's goal of 147 mW needs 36.7 mW,
so the plan reaches it only if the gates keep 59% of their combined best
case. That margin depends on the workload staying locked, because a block in
ACQUIRE keeps the live detector running in every cycle.

Large shares elsewhere
----------------------

The delay line is the largest unit, at 56.24 mW and 5.44 mW of tree, and it
must run in every cycle. Three parts of it can be recovered.

- Its four macros draw 18.46 mW by Liberty, all from their clock edges. In
  each cycle one bank is written and one bank is read, so six of the eight
  macro clock pins need no edge. Gating each macro port's clock with its chip
  select would save up to 13.8 mW. A chip select alone saves nothing in this
  figure.
- u_delay.span_valid shifts 2,047 valid bits on every edge (6.77 mW at the
  clock pins and about 4.4 mW of tree) while its value stays constant in a
  stream without gaps. A valid store addressed by the write pointer, in words
  that are clocked only when written, would keep the same timing of
  delayed_valid for about a sixty-fourth of the clock power.
- The 24 mW stated for its four macros is fixed by the macro count, which the
  2,056-cycle delay needs.

The capture buffer's two macros draw 9.23 mW by Liberty. Their read ports are
used only during a search, and only one bank's write port is used at a time,
so gated macro clocks would save up to about 6.9 mW. In LOCKED the writes are
needed only around the window, where an accept can come, so the write clocks
could follow the live detector's span as well.

The combiner's 224-word energy store, u_combiner.stored_energy, costs about
25 mW with its share of the tree. The live-detector gate removes most of
that in LOCKED, but not in ACQUIRE or inside the span. A ring buffer with a
write pointer and words clocked only when written would remove most of it in
every state. The correlator's 896-flop window is the same case on a smaller
scale.

The clock tree's spine, splits and pad buffers take 1.5 mW, so a change to
the spine recovers little. The tree's cost lies in its leaf-level
``clock_core`` cells, and it falls with the registers behind each gate. The
36 mW stated for the six macros stays, whatever their activity.

What was not done
-----------------

The activity comes from a zero-delay simulation, as the sign-off check's
does, so glitch power is left out of both. The best-case savings take the
tree in proportion to the register clock pins that each tree cell drives,
which holds for a tree with a branch of its own for each gated unit. They
were not checked on a gated netlist, and no gate was tried. The bench-failure
check of the script was not planted. The SAIF duty values come from
Verilator's SAIF writer and only weigh the Liberty's when conditions.

First gated layout
------------------

The same script measured the first full run of the gated RTL (RTL of commit
3b0852d, synthesized and placed at ba37d66, tree of f98f1fa, tree repair and
routing at dd706c3, setup ECO at 58089f3) on its routed database after the
setup ECO (5_3_1_setup.odb). That run's later stages were stopped, so the tt
SPEF was extracted from that database with the kit's nominal rules in a
session of its own, as the view step does. In that tree each west column's
gate stood in antiphase (design review G2), which changes when a gate opens
after a stopped clock but not the power of a running one. The later hold and
slew ECOs add a few hundred cells, so the final figure will differ slightly.
The report is runs/reports/power_gated_pass1.txt.

======================== ============ ================
unit                     release 1.1  first gated run
======================== ============ ================
u_correlator             32.02        8.52
u_combiner               20.27        4.39
search lanes (three)     14.48        9.73
u_search.u_frequency     2.16         0.95
u_search                 2.18         1.24
clock tree               27.98        17.41
u_delay                  56.24        56.68
u_capture                23.78        23.53
everything else          4.25         3.98
total                    183.36       126.43
======================== ============ ================

Run B of the same pass (runs/gated_pass1.rst), with the west column gates in
phase, read 126.44 mW in the same way on its database after the setup ECO, and
126.45 mW on its final database with a tt SPEF extracted from it the same way
(runs/reports/power_gated_pass1_b.txt, the final database's report): every
unit within 0.1 mW of run A's.

The total is 31% below release 1.1's measured 183.36 mW, against the target
of 147 mW on the sign-off figure. The correlator and combiner now change
registers in 18.1% and 20.4% of cycles (86.7% and 88.9% before): their spans
cover 3,176 of the 18,222 locked cycles and the 1,089 before the first lock. The search
lanes still toggle their logic while busy, since the gate saves only the
clock there. The delay line and the capture buffer, with their macros, are now
63% of the total and are untouched by this release.

Release 1.2
-----------

The same script measured release 1.2's recorded layout (runs/release_1_2.rst,
start 5 at commit c4463ee): its final database and the tt SPEF of its
hand-off views, beside the run, at commit 5957af4 of this repository with
three threads. The report is runs/reports/power_release_1_2.txt. The
sign-off power check of the same run gave 128.37 mW, 0.18% above the
script's total, within its 1% tolerance.

======================== ============ ================ ============
unit                     release 1.1  first gated run  release 1.2
======================== ============ ================ ============
u_correlator             32.02        8.52             8.52
u_combiner               20.27        4.39             4.39
search lanes (three)     14.48        9.73             9.74
u_search.u_frequency     2.16         0.95             0.95
u_search                 2.18         1.24             1.24
clock tree               27.98        17.41            19.05
u_delay                  56.24        56.68            56.71
u_capture                23.78        23.53            23.55
everything else          4.25         3.98             3.98
total                    183.36       126.43           128.14
======================== ============ ================ ============

By kind, release 1.2 reads 41.73 mW in the clock network (release 1.1:
76.11), 2.90 mW in the registers (8.09), 19.81 mW in logic (35.47) and
63.69 mW in the macros, 36 mW of it stated. The tree costs 1.6 mW more than
on the first gated run: the east gated columns now have 512 gate copies in
place of 256, and the spine's middle columns a padding buffer each
(runs/gated_pass1.rst, The sign-off command on run B's final database). The
registers' activity is the first gated run's.
