Shaula-ACQ integration notes
============================

Shaula-ACQ is one flat sky130hd block with six ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros inside it. It takes samples from the coherent front end at its west
edge and hands the delayed stream, its frame tags and the channel estimate to
the demodulator at its east edge. Its ports and their behaviour are given in
the Shaula-ACQ interface, and its design in the Shaula-ACQ specification.

The layout figures below come from the second-pass layout (commit 249a4b8),
read from its final DEF, its LEF and the project's scripts on its final
database, except the clock figures, which come from the released layout,
release 1.4's recorded run (attempt 3, commit cb53b4e). The pin and strap
placement scripts have not changed since. Each table names its source, so that
it can be replaced when the layout is rebuilt.

Outline
-------

The block is a rectangle with its origin at the lower-left corner of the die.
The long side runs west to east.

====== ====================== ================================
item   size (um)              source
====== ====================== ================================
die    2,834.98 x 1,898.56    final DEF, commit 249a4b8
core   2,814.74 x 1,876.80    final DEF, commit 249a4b8
====== ====================== ================================

The core starts at (10.12, 10.88). The outline is frozen with the RTL, so the
rebuild keeps it.

Pins
----

Signal pins sit on three edges and route on met1 to met4. The north edge has
no pin. West and east pins are met3 rectangles of 0.80 x 0.30 um, on the edge,
inside the height of the central channel. South pins are met2 rectangles of
0.14 x 0.485 um in the west zone. Every position below is the pin's centre.

===== ================== ===== ===== ==================== ==================
edge  pins               layer count position (um)        source
===== ================== ===== ===== ==================== ==================
west  rate_low           met3  1     y 925.14             final DEF, 249a4b8
west  s_axis_tdata[31:0] met3  32    y 926.50 to 971.38   final DEF, 249a4b8
west  s_axis_tvalid      met3  1     y 937.38             final DEF, 249a4b8
west  clk_hr             met3  1     y 944.86             final DEF, 249a4b8
west  s_axis_tlast       met3  1     y 945.54             final DEF, 249a4b8
west  clk_lr             met3  1     y 951.66             final DEF, 249a4b8
west  s_axis_tuser       met3  1     y 972.74             final DEF, 249a4b8
east  m_axis_tuser[23:0] met3  24    y 873.46 to 1,036.66 final DEF, 249a4b8
east  m_axis_tdata[31:0] met3  32    y 878.90 to 1,033.94 final DEF, 249a4b8
east  est_data[63:0]     met3  64    y 888.42 to 1,038.02 final DEF, 249a4b8
east  est_valid          met3  1     y 959.14             final DEF, 249a4b8
east  m_axis_tvalid      met3  1     y 1,014.90           final DEF, 249a4b8
south scan_clk           met2  1     x 20.01              final DEF, 249a4b8
south scan_en            met2  1     x 30.13              final DEF, 249a4b8
south scan_in[7:0]       met2  8     x 31.05 to 37.49     final DEF, 249a4b8
south clk_rst_n          met2  1     x 526.01             final DEF, 249a4b8
south test_mode          met2  1     x 526.93             final DEF, 249a4b8
south scan_out[7:0]      met2  8     x 527.85 to 534.29   final DEF, 249a4b8
south rst_n              met2  1     x 535.21             final DEF, 249a4b8
===== ================== ===== ===== ==================== ==================

The bits of a bus are not in index order along the edge. The LEF gives every
bit's rectangle, and the hand-off check holds it to the DEF.

Power
-----

The block's supply pins are its met5 straps. They run west to east across the
core, and the chip connects its own grid to them on met5 or from above. met5
carries nothing else in the block, and the LEF has no met5 obstruction.

========= ====== ======= =========== ========== ================== ==================
net       layer  straps  width (um)  pitch (um) first and last y   source
========= ====== ======= =========== ========== ================== ==================
VDD       met5   69      1.60        27.20      37.28 to 1,886.88  LEF, 249a4b8
VSS       met5   69      1.60        27.20      23.68 to 1,873.28  LEF, 249a4b8
========= ====== ======= =========== ========== ================== ==================

Each strap runs from x = 10.12 to 2,824.86 um, and VDD and VSS alternate every
13.6 um. Under them, vertical met4 straps of 1.60 um at a pitch of 27.14 um
join the met1 rails, and each macro's met4 supply pins reach met5 through a
macro grid. The met4 straps are inside the block's met4 obstruction. The
static IR drop limit of 3% per rail is the block's share, with 6 mW for each
macro at 83.33 MHz and 7.2 mW at 100 MHz. The chip's own drop adds to it.

Clocks
------

clk_hr (12.0 ns in the 83.33 MHz grade, 10.0 ns in the 100 MHz grade) and
clk_lr (25.0 ns) enter at the west edge and meet the
glitch-free rate mux beside their pins. Its output, clk_acq, clocks every
register and macro behind the mux. scan_clk (40 ns) replaces both in scan
shift. The chip must balance the clock of each neighbour with the insertion
below, so that the port budgets hold.

Insertion is the arrival of the rising edge at every register and macro clock
pin of clk_acq, from the pin clock's edge at the block pin, in the mode that
selects that pin, with the pin driven by the SDCs'
``sky130_fd_sc_hd__clkbuf_8``. The latest arrival is the insertion script's
figure, with the 5% late derate of the mode SDCs. The earliest is that figure
without the derate (divided by 1.05), less the script's skew. Both come from
scripts/clock_insertion.tcl, which make signoff ran on the final database of
release 1.4's recorded run, with wires extracted by the kit's rules. The
banks' write copies in the edge channels are among the pins. At ss the latest
pins hang from the gated search column below clock_core_1044 and the earliest
is the register clock_resumed on the free branch (scripts/spine_report.tcl
on the same layout).

===== ======= ============= ============== ============ ========== ===========================
mode  pin     corner        earliest (ns)  latest (ns)  skew (ns)  source
===== ======= ============= ============== ============ ========== ===========================
hr    clk_hr  ss_100C_1v60  2.519          3.212        0.540      release 1.4's recorded run
                                                                   (attempt 3, cb53b4e)
hr    clk_hr  tt_025C_1v80  1.396          1.793        0.312      the same
hr    clk_hr  ff_n40C_1v95  0.939          1.194        0.198      the same
lr    clk_lr  ss_100C_1v60  2.572          3.291        0.562      the same
lr    clk_lr  tt_025C_1v80  1.426          1.837        0.324      the same
lr    clk_lr  ff_n40C_1v95  0.957          1.222        0.207      the same
===== ======= ============= ============== ============ ========== ===========================

The insertion limit of 3.5 ns and the skew limit of 0.6 ns are met in every
mode and corner. Insertion from scan_clk in shift is not measured.

The Liberty models carry the insertion as the clock pins' rising
``min_clock_tree_path`` and ``max_clock_tree_path``, with the pin clock traced
straight through the mux. They are written from an ideal edge at the pins and
without derate, so that the chip's own clock driver and variation come on
top. Their maximum equals the insertion script's latest arrival read the same
way (INSERTION_IDEAL_PIN=1), which scripts/check_views.py holds within 1%. On
release 1.4's views the ratio is 1.000 at every corner, with 2.919 ns
(clk_hr) and 2.983 ns (clk_lr) at ss (Views). The table above is higher by
the clkbuf_8's delay and slew at the pin and by the derate. The models'
minimum is the earliest register of the pin clock, a synchronizer flop of the
rate mux, which is not part of clk_acq.

Port budgets
------------

Every data port is timed against clk_acq. The delays count from the clock's
arrival at the block register nearest the mean arrival of the port registers
(the SDCs' reference pin), so the chip must clock each neighbour with the
block's insertion. Inputs are driven by ``sky130_fd_sc_hd__buf_4``, the clock
pins by ``sky130_fd_sc_hd__clkbuf_8``, and every output drives 20 fF.

============ ========== ================== ================== ========================
mode         period     input delay (ns)   output delay (ns)  external hold on outputs
============ ========== ================== ================== ========================
hr, 83 MHz   12.0 ns    1.0 to 5.4         -0.8 to 4.8        0.8 ns
hr, 100 MHz  10.0 ns    1.0 to 4.5         -0.8 to 4.0        0.8 ns
lr           25.0 ns    1.0 to 11.25       -0.8 to 10.0       0.8 ns
shift        40.0 ns    1.0 to 18.0        -0.8 to 16.0       0.8 ns
============ ========== ================== ================== ========================

The input budget is 45% of the period and the output budget 40%. The input
minimum of 1.0 ns is the hold time that the chip must give the block. rate_low,
rst_n and clk_rst_n are asynchronous and meet synchronizers, so they have no
budget. Their path inside the block is bounded to one high-rate period (12.0 or
10.0 ns).

Resets
------

rst_n resets the acquisition core and clk_rst_n the rate mux. Both are active
low and asynchronous at the pin.

========== ========================================== =======================================
reset      minimum length                             first accepting edge after release
========== ========================================== =======================================
rst_n      4 clk_acq cycles while clk_acq runs        3rd clk_acq rising edge (4th if the
                                                      release falls in the setup window of
                                                      the first)
clk_rst_n  5 clk_lr cycles (125 ns), both pin clocks  first clk_acq edge after the restart,
           running                                    within 11 clk_lr cycles of the release
========== ========================================== =======================================

Time while clk_acq is stopped does not count towards the 4 cycles of rst_n.
At power-up both resets are asserted, clk_rst_n is released first, and rst_n is
held low for at least 4 clk_acq cycles after clk_acq starts. A core reset
alone leaves clk_acq running and empties the delay line. A mux reset alone
stops clk_acq and keeps the core's state. The outputs are undefined until the
first core reset has taken effect.

Rate switch
-----------

rate_low selects clk_lr when 1 and clk_hr when 0. It is sampled by the mux's
synchronizers, so the chip can change it at any time while both pin clocks run.
A change held for 8 clk_lr cycles (200 ns) is always taken. A reversal during a
switch is taken as a second switch after the first one ends.

The side that is closing warns the core one clk_acq cycle before clk_acq stops.
The core then drives m_axis_tvalid and est_valid low at the last clk_acq edge
before the stop and keeps them low until clk_acq runs again. The data outputs
hold their value meanwhile. A neighbour that runs on its own copy of a pin
clock therefore sees each beat once. The same warning precedes the stop of a
mux reset.

tests/clock_mux simulates 200 switches of seed 1 on the final netlist with
its SDF at ss and ff. Each phase of clk_acq and clk_core must last at least
half the clk_hr period (6.0 ns at 12.0 ns, 5.0 ns at 10.0 ns), and a switch
must settle within 8 clk_lr cycles of the rate_low pin. With the pin clocks at
exactly 12.000 or 10.000 ns and 25.000 ns the narrowest phase misses the limit
at both grades, and both runs are listed in signoff/pending. The narrowest
phase is a high phase in every run:

==================== ======================= ======================= ============ =============================
clk_hr               narrowest phase, ss     narrowest phase, ff     settle       source
                     (clk_acq, clk_core)     (clk_acq, clk_core)     (clk_lr)
==================== ======================= ======================= ============ =============================
12.033 ns            6.008, 6.013 ns         6.005, 6.001 ns         7.02         release 1.4's recorded run
                                                                                  (attempt 3, cb53b4e)
10.033 ns            5.008, 5.013 ns         5.005, 5.001 ns         7.02         the same
exactly 12.000 ns    5.992, 5.997 ns,        5.989, 5.985 ns,        6.69         the same
                     missed                  missed
exactly 10.000 ns    4.992, 4.997 ns,        4.989, 4.985 ns,        6.69         the same
                     missed                  missed
==================== ======================= ======================= ============ =============================

The settle is the worst, from the rate_low pin, of the switches made with the
mux idle in both runs of each corner (the second with a scan visit), counted in
cycles of 25.0 ns.

Scan
----

Scan shift runs with test_mode = 1, scan_en = 1 and scan_clk at 40 ns. test_mode
makes the mux pass scan_clk to clk_acq and the core clock, bypasses the rst_n
synchronizer and holds every macro's chip selects inactive. test_mode may
change only while the clocks are stopped. In the rate modes test_mode and
scan_en must be 0.

There are eight chains, from scan_in[n] to scan_out[n], balanced and stitched
by placement. The rate mux's synchronizers are not in any chain.

======== ======= ====== ====== ====== ====== ====== ====== ====== ============================
chain    0       1      2      3      4      5      6      7      source
======== ======= ====== ====== ====== ====== ====== ====== ====== ============================
flops    1,779   1,779  1,779  1,779  1,779  1,779  1,779  1,780  release 1.4's netlist,
                                                                  tests/scan_flush in its
                                                                  recorded run (cb53b4e)
======== ======= ====== ====== ====== ====== ====== ====== ====== ============================

The 14,233 scan flops shift through in tests/scan_flush on release 1.4's final
netlist (release 1.3: 14,227; release 1.1: 14,102; release 1.0: 14,100).
scan_out is 0 in the RTL before scan is inserted.

Views
-----

``make views-handoff`` writes the views from the final database into the build
folder's handoff/ and runs scripts/check_views.py on them. Release 1.1's views
are those of the faded ECO's layout, which ``make eco`` writes in the same way
into build/shaula_acq/eco_faded/handoff/ and checks with the same script. Its
pins, outline and LEF are release 1.0's, and m_axis_tuser[19] is now driven
by a register instead of a tie cell. The check holds the
LEF's pins, obstructions and straps and the netlist's instances and nets to
the final DEF, the GDS to the one streamed from it, each SPEF to the DEF's
nets, each SDC to its mode's clocks, holds and port budgets, and each model's
insertion to the insertion script.

============================== ================================================================
view                           contents
============================== ================================================================
shaula_acq.gds                 the final layout, with the cells' and the SRAMs' layouts
shaula_acq.lef                 outline, signal pins on met2 and met3, VDD and VSS straps on met5,
                               obstructions covering met1 to met4
shaula_acq.v                   the final netlist without taps, decaps and fill
shaula_acq_CORNER.lib          timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                               with arcs to clk_hr and clk_lr and their clock tree paths
shaula_acq_CORNER.spef         wires extracted with the kit's rules (max at ss, nom at tt, min
                               at ff)
shaula_acq_CORNER.sdf          delays for the netlist simulations
shaula_acq_MODE.sdc            constraints of hr, lr and shift at 83.33 MHz, resolved on the
                               final netlist
shaula_acq_100mhz_MODE.sdc     the same at 100 MHz (clk_hr 10.0 ns)
============================== ================================================================

Each model is written in its own session with that corner's libraries alone,
from the high-rate SDC with the low-rate gate released and without the SDC's
drivers and OCV derates, so the chip applies its own. It has no scan_clk arcs,
so shift is timed on the netlist, its SPEF and the shift SDC.

======================== =============== ============== ============== ==========================
model figure             ss_100C_1v60    tt_025C_1v80   ff_n40C_1v95   source
======================== =============== ============== ============== ==========================
clk_hr insertion, model  0.186 to        0.104 to       0.070 to       scripts/check_views.py on
                         2.919 ns        1.629 ns       1.085 ns       release 1.4's views
clk_lr insertion, model  0.164 to        0.091 to       0.061 to       the same
                         2.983 ns        1.664 ns       1.108 ns
slowest clock to out     14.669 ns       8.690 ns       6.272 ns       the same
wire capacitance         777.9 pF        715.2 pF       637.6 pF       the same
======================== =============== ============== ============== ==========================

Release 1.4's views are those of its recorded run (commit cb53b4e). Its
LEF has 181 signal pins, 138 supply straps and four obstruction rectangles.
The pin and strap scripts have not changed since release 1.3, and the LEF
file was not compared with release 1.3's. The netlist has 126,040
instances, and the SDCs of both grades are among the views. Each model's
insertion equals the insertion script's from an ideal edge at the pins
(ratio 1.000 at every corner).

Estimates
---------

The SRAM macros have a typical-only Liberty view (tt_025C_1v80). Every timing
model, SDF and timing figure that passes through a macro is therefore an
estimate. The block's own timing gives the macros a 10% derate each way in
place of the missing corners, and the models keep it. Each model's header says
that it is an estimate. The IR drop figure takes 6 mW for each macro rather
than a simulated current.
