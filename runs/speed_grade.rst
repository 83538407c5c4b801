100 MHz speed grade: measurement
=================================

Release 1.2's RTL was synthesized and placed with the 100 MHz grade's flow
constraints (clk_hr 10.0 ns, 0.30 ns of setup uncertainty, hr port budgets of
4.5 and 4.0 ns, test_mode held by case analysis), in a clean clone of commit
8bc3f86 on eight threads. Synthesis gave 94,581 cells (release 1.2, at 12 ns:
94,575). The tree stage and its repair then ran on that placement. Every
figure below is `make endpoint-table` (scripts/endpoint_table.tcl) at ss,
which times each mode's sign-off SDC with HR_PERIOD at 10.0 and groups the
failing endpoints by the unit of their start and end points. Depth counts the
cells on the worst path of the group, buffers included.

Placement
---------

Release 1.2's own placement, made against 12 ns, read -0.985 ns in hr when
timed at 10 ns (108 failing endpoints), and +0.96 ns at 12 ns. Placed
against 10 ns, the placer's repair left six:

=======  ============  ============  =========  =====  ===============================================================
slack    start         end           endpoints  depth  worst path
=======  ============  ============  =========  =====  ===============================================================
-0.454   u_correlator  u_correlator  4          34     u_correlator.window[15][3] to u_correlator.group_sum[2][58]
-0.262   u_search      u_search      1          38     u_search.u_frequency.magnitude[1] to normalize_shift[3]
-0.112   u_config      u_correlator  1          31     u_config.beat_user to u_correlator.component_square[2][13]
=======  ============  ============  =========  =====  ===============================================================

lr and shift had no failing endpoint (worst +3.18 ns, on paths bounded to
one high-rate period). The two clock gates' enables had +6.417 ns (search
gate, from the core reset synchronizer, five cells) and +8.314 ns (live
gate, one cell) in hr, before the tree stage splits them.

Clock tree and its repair
-------------------------

The tree stage puts 512 copies of the search gate in the east columns. Before
the repair, their shared enable net read -24.347 ns in hr, -9.839 ns in lr
and -14.061 ns in shift (from the rst_n pin through the test-mode bypass).
After the tree's repair (4_2_setup.odb, propagated clocks, placement
estimates):

=======  ============  ============  =========  =====  ===============================================================
slack    start         end           endpoints  depth  worst path
=======  ============  ============  =========  =====  ===============================================================
-0.208   u_correlator  u_correlator  8          36     u_correlator.window[7][16] to u_correlator.group_sum[1][83]
-0.200   u_search      u_search      1          38     u_search.u_frequency.magnitude[1] to normalize_shift[3]
-0.009   u_config      u_correlator  1          32     u_config.beat_user to u_correlator.component_square[0][13]
=======  ============  ============  =========  =====  ===============================================================

The search gate's enables then read +0.168 ns in hr, through 18 cells from
u_reset.u_sync.data_out (the synchronizer, the enable's logic and the
buffer tree to the 512 copies). lr and shift had no failing endpoint.

In the flow's own SDC, where scan_en is free for the shift paths' hold repair,
2,548 more endpoints failed, all of them scan flop SCE pins fed from the
scan_en port (worst -0.387 ns, at u_east.est_data[34]). Every sign-off mode
holds scan_en by case analysis, so the flow SDC now leaves scan_en's setup
paths out and keeps their hold.

Decisions
---------

The three failing groups are the same at each step and are fixed in the RTL:
the correlator's window-to-group-sum adder tree, the frequency estimator's
magnitude-to-normalization shift, and the configuration beat's fan-out into
the correlator's squares. No clock-gate enable fails after the tree's repair,
so the gates' enable logic stays as release 1.2 has it.

RTL changes
-----------

No change adds a stage to the live path or moves a value by a cycle, so the
detect offset stays 40 (now CORRELATOR_LATENCY + COMBINER_LATENCY +
PEAK_LATENCY + PEAK_HOLD = 5 + 1 + 2 + 32 in the package and the model), and
the read base, tag delay, spans and the margin of 542 at the longest search
are unchanged (runs/release_1_3_checks.rst).

========  ==========================================================  =============================================
commit    change                                                      path from the tables above
========  ==========================================================  =============================================
05673a8   the sample word for the correlator, capture and delay line  u_config.beat_valid and beat_user to the
          in an input register of its own (sample_word), loaded on    correlator's sums and squares
          the same edge with the value that the beat gating gave
501b4bc   each group of four taps reduced by carry-save stages ahead  u_correlator.window to group_sum
          of one 12-bit adder, negated taps entered inverted with a
          constant per group
3788249   the normalize shift from the bit length of the magnitude    u_frequency.magnitude to normalize_shift
          above its low 15 bits
e100cc7   centre_bits, a shift register beside prepare_bit, in place  u_search.prepare_bit to lane_frequency and
          of an 11-way select                                         offset_product (placed at 10 ns)
7b8f804   component squares from three 4-bit products and one adder   u_config.sample_data to component_square
                                                                      (after the first RTL placement)
044208d   the magnitude register narrowed to the 21 bits read         none (flops that synthesis dropped)
========  ==========================================================  =============================================

Placed against 10 ns in the RTL's own build, release 1.2's -0.985 ns went to
-0.426 ns (ten endpoints, sample_data to the squares) after the first four
changes and to +0.17 ns with no failing endpoint after 7b8f804, with lr and
shift at +3.23 ns. The same placement timed at 12 ns read +2.11 ns.
Synthesis gave 96,405 cells at 7b8f804 and 100,257 at 044208d, against
94,581 for release 1.2's RTL (synth_stat of each build); the last change was
expected to change nothing. Both commits were synthesized again with the
flow's own synthesis (96,405 and 100,257 repeated) and compared. Every flop
type has the same count, and the area grew by 0.7% (2,387,331 to
2,403,466 um2). The difference is in the combinational mapping (nand2_1
+2,950, nand3_1 +1,252, nor2_1 -566, xor2_1 -206). The generic netlists
handed to ABC differ by two OR gates, in the product step's case statement,
and the logic behind the magnitude's bit length is the same gate for gate.
ABC maps the flat design in one call, and a rename that changes no logic
(normalize_shift to scale_shift, in a scratch copy of 7b8f804) moved that
commit from 96,405 to 100,380 cells. A change of about 4% in the cell count
is therefore within the mapping's own spread on this design, and the area
is the steadier figure.

Development run 1
-----------------

The first full run of the new RTL was made by `make signoff` in a clean
clone of commit 23b02df with an empty build folder and 12 threads (19:18 to
21:24). Its figures, from the stages' own sessions (ss for setup, ff for
hold, flow SDC):

==========================  ====================================  ==========================
stage                       setup worst (TNS)                     hold worst
==========================  ====================================  ==========================
placement (3_place)         +0.38 ns                              not read
tree and repair (4_2)       +0.12 ns                              before hold repair -0.77 ns
hold in hr and lr (4_cts)   not read                              +0.09 ns, +0.10 ns
global route (5_1)          -0.62 ns (-32.07) before repair,      +0.45 ns
                            +0.05 ns after
detailed route (5_2)        -0.306 ns (-10.391), extracted        not read
setup ECO (5_3_1)           40 endpoints, +0.075 ns after repair  not read
hold ECO at ff (5_3_2)      not read                              -0.208 ns before, +0.080 ns
                                                                  after
hold ECO in lr (5_3_3)      not read                              +0.058 ns
==========================  ====================================  ==========================

The run stopped in the slew stage (5_3_5) with DRT-0352 ("Input route guides
are congested"): the stage found 675 slew violations where release 1.2's
found 38, added 42 repeaters on routed data nets and 7 buffers, and its
incremental global route ended with congestion. The 675 were read on the
opens stage's database and its ss extraction in an OpenSTA session: the test
enable (SCE) pins of the search gate's copies read up to 40.1 ns. The flow
SDC now holds test_mode at 0, and repair_design passes over nets that case
analysis holds, so no repair stage had buffered test_mode's net to the 520
gate copies. On the run's tree database (4_1_tree.odb), repair_design with
test_mode held left the worst SCE slew at 23.3 ns (589 slew violations), and
with test_mode free it left 0.264 ns (5 violations).

Commit 4c51ddd runs every repair_design of the flow with test_mode free
(repair_design_free in flow/load.tcl) and sets its case analysis again for
the timing repair, which still sees test_mode held as every sign-off mode
holds it.

Development run 2
-----------------

The same clone was taken to commit 4c51ddd and `make signoff` started again
on 14 threads at 21:32. Synthesis was unchanged (100,257 cells); every stage
from the floorplan ran again.

==========================  ====================================  ==========================
stage                       setup worst (TNS)                     hold worst
==========================  ====================================  ==========================
placement (3_place)         +0.38 ns                              not read
tree and repair (4_2)       +0.14 ns; 37 slew violations, 94      before hold repair -0.54 ns
                            buffers on 36 nets
hold in hr and lr (4_cts)   not read                              +0.09 ns, +0.10 ns
global route (5_1)          -0.71 ns (-27.60) before repair,      +0.41 ns
                            +0.08 ns after
detailed route (5_2)        -0.269 ns (-7.701), extracted         not read
setup ECO (5_3_1)           40 endpoints, +0.060 ns after its     not read
                            routing; 3 slew violations left
hold ECO at ff (5_3_2)      not read                              -0.173 ns before, +0.089 ns
                                                                  after
hold ECO in lr (5_3_3)      not read                              +0.081 ns
==========================  ====================================  ==========================

The tree's repair now buffered the gate copies' test enables, and the slew
stage found 59 slew violations and one capacitance violation on the opens
stage's database, against 675 in run 1 and 38 on release 1.2's. It put 31
repeaters on routed data nets, routed 638 changed nets with no router
violation, and then stopped at 23:02 in its first antenna round (four nets)
with DRT-0352 ("Input route guides are congested"). Its incremental global
route had ended with GRT-0115 (congestion), as the setup ECO's had, which
passed; no ECO stage of release 1.2's run reported GRT-0115. The congested
regions were not read. The stage run again by hand on the same opens
database, on 14 threads, in a scratch folder with a congestion report asked
of its incremental global route, stopped the same way at the same antenna
round, and the report file was not written.

What limits the 100 MHz grade so far is therefore routing room in the ECO
stages rather than timing: the flow's own sessions read +0.060 ns of setup
after the setup ECO and +0.081 ns of hold after the hold ECOs, before the
slew stage. The next attempt starts from the congestion map of the slew
stage's incremental global route and the places of its repeaters.

The slew stage's congestion
---------------------------

The slew stage was run by hand again on development run 2's opens database
(5_3_4_opens.odb and its ss extraction), on 14 threads, with the flow's
scripts at 4c51ddd, stopped after its incremental global route, and the
global router's congestion markers were read from the database (category
"Global route"). Setup and repair repeated run 2's figures: 59 slew and one
capacitance violation, 31 repeaters on routed data nets, 50 cells added;
644 nets changed (run 2's log: 638).

All 22 congested gcells (8 horizontal, 14 vertical edges, each over its
capacity by one, most of them at capacity 0 left by the unchanged nets'
wires) lie in one region, (459-559, 621-662) um, in the west zone just
above the south-west macro's top edge (580.4 um) and east of the west
channel's mouth. It holds 443 logic cells in about 110 by 50 um, mostly
nand2_1 (133), buf_2 (106), inv_1, nand3 and xnor3: traced through the
netlist, they are the peak detector's comparison of candidate_metric with
threshold_product and of the result with best_margin, whose registers
(best_margin, best_mask, best_age, detect_kept_mask, detect) were the global
route's worst endpoints in run 2 (-0.714 ns at detect_kept_mask[7] before
its repair). The nets whose routed
slew the stage judged worst are short nets there: _017722_ (a nand2_1 to
two loads within 40 um) read 1.33 ns, _017872_ 1.02 ns, net40092 1.00 ns,
so their detailed routes detour round the crowded region. 13 of the
stage's 31 data-net repeaters went into or beside it (464-593, 608-685 um),
against 4 data-net repeaters in the whole of release 1.2's slew stage.

The detailed router routed the stage's changed nets with no violation.
The stop came after that: repair_antennas reroutes its diodes' nets
incrementally, and without -allow_congestion the global router marks the
guides congested when any gcell overflows; detailed_route then refuses
every guide (DRT-0352). eco_route already allowed congestion, and commit
9ee2764 lets the antenna rounds' repair allow it too. The same hand rerun
with that change inserted 9 diodes for the four nets of its first antenna
round and the detailed router read the guides and routed. The stage then
ended as release 1.2's did: a second round for one net, a third with none,
0 antenna nets, 2 slew violations left on the estimates for the new wires,
and worst setup -0.110 ns at ss on those estimates (release 1.2's run read
+0.017 ns there and -0.084 ns after its last slew stage, and signed off at
+0.271 ns), in 1,212 s.

The crowded region itself is left as it is. A change to placement would be
judged from a new run from the placement stage, and the slew stage's
detailed route left no violation there.

Continuation by hand to the final database
------------------------------------------

The slew stage's database of the hand rerun above was taken on through the
flow's later stages by hand, with the scripts of commit 9ee2764 on four
threads: the hold stage, the last slew stage, the final database, and an
extraction and timing report of the last slew stage's database at ss and ff
(flow/eco_check.tcl). This is not a run of make and made no sign-off.

==========================  ====================================  ==========================
stage                       setup worst at ss, hr                 hold worst at ff
==========================  ====================================  ==========================
slew stage (5_3_5)          -0.110 ns on estimates for its wires  not read
hold stage (5_3_6)          not read                              -0.140 ns before, +0.083 ns
                                                                  after (one cell)
last slew stage (5_3_7)     -0.228 ns on the hold stage's         not read
                            extraction
5_3_7 extracted             -0.227 ns (TNS -5.767), 40            not read
                            endpoints
==========================  ====================================  ==========================

Every failing endpoint is an enable pin of the peak detector's best_mask,
best_margin and best_age registers (sedfxbp_1, 0.858 ns of setup at ss).
The worst path runs from u_peak.threshold_product[9] through 29 cells: the
subtraction of the threshold product from the candidate metric, then the
comparison of that margin with best_margin, then replace and a buf_12 to 12
enables. Two of the slew stage's data-net repeaters stand on it (0.33 and
0.27 ns), put there because the cluster's detoured routes had read up to
1.02 ns of slew, and the capture clock arrives 0.297 ns before the launch
clock (0.127 ns of it given back by reconvergence). The same cluster is the
congested region above, and the setup ECO had read +0.060 ns on estimates
for the wires that it was about to route through it.

A setup repair on the hold stage's extraction, added to the last slew stage
(repair_timing -setup with the setup ECO's margin, seven cells upsized), read
+0.053 ns on estimates and -0.087 ns (TNS -1.156, 26 endpoints) once its
25 changed nets were routed and extracted; hold at ff stayed at +0.083 ns.
That repair is now in flow/eco_slew_last.tcl and has not been through a run
of make.

Commit 981c84b shortens the path in the RTL. The peak detector decides
margin > best_margin as the sign of candidate_metric - threshold_product -
best_margin - 1 in PRODUCT_W + 2 bits, reduced by one carry-save stage and
one addition, beside the candidate test rather than after the margin
subtractor. Registers, cycles and ports are unchanged. Synthesized alone
with the flow's ABC script, the levels from the registers to the replace
enables went from 25 to 18 cells (ABC's delay estimate 3,004 to 2,542 ps)
for 127 more cells in the module (978 to 1,105). The bench passed 17 of 17
in both configurations (`signoff run --only lock,design,bench`), and
tests/release_comparison found every run equal to release 1.2 at 12.0 and
10.0 ns and to release 1.1. This commit too has not been through a run of
make.

Development run 3, to global route
----------------------------------

A clean clone of commit b56e2ba (the peak detector's carry-save test and
the last slew stage's setup repair in) was taken through synthesis,
placement, the tree stage and global route by make on seven threads, beside the second
sign-off run of the first recorded attempt's layout. Synthesis gave 100,707
cells (100,257 at 9ee2764). Placed against 10 ns, hr read -0.32 ns (TNS
-0.83) where the recorded attempt's placement read +0.38 ns, with six
failing endpoints (`make endpoint-table` on 3_place.odb):

==========  ==========  ==============  =========  =====  ==========================================================
slack (ns)  start       end             endpoints  depth  worst path
==========  ==========  ==============  =========  =====  ==========================================================
-0.323      u_config    u_correlator    3          36     u_config.sample_data[11] to u_correlator.group_sum[3][7]
-0.219      u_search    u_search        3          31     u_frequency.y_shifted[2] to u_frequency.x[19]
==========  ==========  ==============  =========  =====  ==========================================================

The peak detector has no failing endpoint, lr and shift none, and both clock
gate enables pass (+6.146 ns for the search gate). The two groups are the
correlator window and frequency estimator paths that the RTL changes had
brought to +0.17 ns at 7b8f804. The netlist is a new ABC mapping of the
whole flat design (see the cell count above), and those paths read about
0.5 ns slower than in the recorded attempt's placement; the cause was not
read further. The tree stage's repair then reached +0.10 ns of setup at ss
(the recorded attempt: +0.14 ns) and hold +0.10 ns in hr after its repair
(-0.58 ns before). Global route ended with no overflow, and its repair took
setup from -0.62 ns (TNS -7.58) to +0.10 ns (the recorded attempt: -0.71 ns
to +0.08 ns). The run was stopped there, and detailed routing, the ECO
stages and sign-off of this RTL have not been run.
