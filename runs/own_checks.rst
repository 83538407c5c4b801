Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and failed.

==================================  ===========================================  ==========================================
check                               bad input                                    what it printed
==================================  ===========================================  ==========================================
tests/clock_mux/run_switches.py     a copy of the mux whose low-rate side opens  ``clock_mux: 12 passed, 8 failed``
                                    without waiting for the acknowledge          (gates overlapped, 0.029 ns low pulse)
tests/clock_mux/run_switches.py     the earlier mux RTL, before the settle fix   ``settle FAIL 41 over 8 clk_lr``
tests/clock_mux/run_switches.py     a mux netlist whose high-rate gate latch is  ``clock_mux: 7 passed, 3 failed`` (245
--netlist                           a buffer                                     pulses below 6.0 ns, narrowest 1.000 ns)
tests/clock_mux/run_switches.py     a synthesized netlist with the earlier mux   ``clock_mux: 9 passed, 1 failed`` (48
--netlist                                                                        switches over 8 clk_lr, worst 9.00)
tests/clock_mux (core clock)        copies of the mux with the core latch's      each run failed its clk_core verdicts
                                    enable tied high, clocked from clk_hr, or
                                    left out
tests/scan_flush/run_flush.py       the synthesized netlist, without scan        ``scan_flush: 0 passed, 9 failed``
tests/scan_flush/run_flush.py       a placed netlist with the SCD pin of one     ``the chain from scan_in ends at
                                    flop of chain 3 cut                          u_combiner.stored_energy[0][750]``,
                                                                                 ``scan_flush: 7 passed, 2 failed``
tests/reset_x/run_reset_x.py        a netlist with the reset of                  ``flywheel  20  19  FAIL``
                                    u_flywheel.pending cut
tests/reset_x/run_reset_x.py        a netlist with the reset of                  ``clk_acq did not start``, every group
                                    u_rate_mux.enable_hr cut                     FAIL
tests/reset_x/run_reset_x.py        rst_n released before clk_acq runs           ``core_rst_n was never low at a clk_acq
                                    (--rst-cycles 0)                             edge``
tests/reset_x/run_reset_x.py        both resets one cycle shorter than their     the lines below
--short                             minimum
tb/shaula_acq_tb.sv                 a copy of the rate mux whose low-rate reset  ``did not stop clk_acq`` (clk_rst_n low
+test=reset_lengths                 synchronizer takes a constant 1              for 5 clk_lr cycles in lr)
tb/shaula_acq_tb.sv                 a copy of the rate mux with scan_clk         ``in test mode an output changed away``
+test=core_reset                    inverted at the scan gate                    ``from every scan_clk rising edge``
scripts/check_views.py              views with the tt SPEF deleted, a LEF pin    one FAIL line for each, exit 1
                                    removed, a Liberty pin removed, the hr SDC
                                    as lr, the ff model written with both
                                    corners loaded
scripts/check_views.py              the fourth pass's views with the insertion   "not read from an ideal edge at the
--insertion                         runs behind the SDC's driving cells in       pins", six times, exit 1
                                    place of the ideal-edge runs
scripts/check_views.py              the same runs marked as ideal-edge runs      ``ratio 0.948: FAIL`` at ss in hr, six
--insertion                                                                      failures, exit 1
scripts/latency_figures.py          a low-rate bench log reading 2,057 cycles    ``latency: lr: 2057 cycles (goal at most
                                                                                 2056): FAIL``
scripts/clock_insertion.tcl         the stock trial trees, and the designed      ``FAIL`` at ss in both (3.847 ns for the
                                    tree at ss                                   designed tree)
scripts/check_floorplan.py          a placement whose scan chains were not yet   ``FAIL  0 scan chains start at scan_in,
                                    joined to scan_in                            8 expected``
scripts/check_floorplan.py          a copy that expects a die 1,890.00 um high   ``FAIL  die 2834.98 x 1898.56 um,
                                                                                 2834.98 x 1890.00 frozen``
flow/check.tcl                      a database with two overlapping macros and   the overlap and the open supply pin,
                                    a disconnected VPWR pin                      exit 1
tests/test_model.py                 DETECT_OFFSET 41, a tie rule of ``>=``, a    the matching test failed in each case
                                    fixed centre of 1020, idle lanes searched
RTL assertions in delay_line        copies of the delay line with bank 2's       ``Assertion failed`` at delay_line.sv
                                    address copy one ahead or bank 1's data      lines 90 and 91, all twelve bench runs
                                    copy one stage early                         failed
RTL assertions in capture_buffer    copies of the capture buffer with bank 1's   ``Assertion failed`` at capture_buffer.sv
                                    data copy one cycle late or its address      lines 83 and 84, all twelve bench runs
                                    copy without the reset term                  failed
RTL assertions (enable copies)      bank 3's delay enable copy blind to the      not caught: both benches passed (listed as
                                    valid bit, bank 0's capture enable copy not  a weakness)
                                    cleared by rst_n
flow/global_place.tcl (copy loads)  a netlist in which synthesis had merged the  ``write pipelines:
                                    correlator's window register into a capture  u_capture.bank_write_data[0][0]$_DFF_P_
                                    copy                                         also drives ...``, exit 1
flow/synth_names.tcl (counts)       a hook that selected the copies by a stale   ``selection contains 0 elements instead of
                                    name after renaming them                     the asserted 252``, synthesis stopped
+test=rate_switch                   a bench that expects the cut packet to       ``beat 22826 mismatch``, and the tag
(packet_across_switch)              apply, and an RTL copy whose decoder keeps   missing (expected tuser 030000, got
                                    packet_open through a stop                   000000)
tests/clock_mux (limit_from_reset)  a bench that releases the power-up           ``mux not shut when the pulse limit
                                    clk_rst_n after 2 clk_lr cycles, and one     starts: gates hr 1 lr 1``, and a 2,499 ps
                                    that drops test_mode in a high phase of      high phase
                                    scan_clk
tests/clock_mux (scan_exit)         a bench that never raises test_mode          20 wrong levels in 20 scan_clk cycles
run_write_copies.py --timeline      live_stage_offset_literal.patch of           ``timeline: FAIL, 4 frames`` (no tag in
(detect offset)                     tests/faults, a live stage with              the first frame, bench verdict FAIL)
                                    DETECT_OFFSET left at 40
tests/correlator/run_correlator.py  negated_operand_bit.patch of its faults/     every seed failed (12,317 mismatches on
                                    folder (mutant 1 of release 1.3's draw)      seed 1)
tests/release_comparison against    window_first_position.patch on release       252 failed runs, exit 1
release 1.2                         1.2's copy
==================================  ===========================================  ==========================================

The copies with the faults were made outside the repository and are not
kept. scripts/clock_insertion.tcl passes at tt_025C_1v80 and ff_n40C_1v95 on
the designed tree.

tests/reset_x replaces the first stage of each of the six synchronizers by a
model that takes a change of its input one edge early or late, as a metastable
flop may resolve it. By default each reset pulse is taken at its shortest (late
at the fall, early at the rise) and each handshake change late, and
``--capture random --seed N`` draws the captures instead. Each reset is then
held to what the specification derives from its minimum length. Three low
samples of rst_n must reach the core, so core_rst_n is low at three clk_acq
edges or more. clk_rst_n must have cleared both sides of the rate mux and shut
its four gate latches before it rises, so clk_acq is known from then on. At the
minimum lengths the synthesized netlist of commit ad4715f passes in hr and in
lr, and with random captures from seeds 1 to 6. With both resets one cycle
shorter (``--short``: rst_n for 3 clk_acq cycles, clk_rst_n for 4 clk_lr
cycles) the same netlist failed in hr with these lines::

   clk_acq at X or Z for the last time at 314.000 ns, after the release of clk_rst_n at 100.000 ns: FAIL
   u_rate_mux.u_core_latch_lr.u_cell           x  FAIL
   u_rate_mux.u_latch_lr.u_cell                x  FAIL
   core_rst_n low before cycles 3 to 4 (2 reset edges, at least 3 expected): FAIL

Each reset shortened alone (``--rst-cycles 3`` or ``--clk-rst-cycles 4``)
failed on its own verdicts and passed the others.

The two bench rows are mutants that had survived the bench, written into copies
of the rate mux. The mutants check of ``signoff run --only
lock,design,bench,coverage,mutants`` on the RTL of commit ad4715f catches both,
in reset_lengths and in core_reset.

tests/reset_x judges m_axis_tvalid, est_valid, m_axis_tuser, the data outputs,
stop_warning, clock_resumed, the core reset and 2,268 control registers. It
does not judge scan_out while test_mode is 0 (``--no-scan-out``): scan_out
is a test output, and four chains end on data registers without a reset,
whose value is unknown until data reaches them.

Hand-off views
--------------

scripts/check_views.py was run on the views that ``make views-handoff`` wrote
from the final database of the second-pass layout (commit 249a4b8), on two
copies of them with faults put in by hand, and on the views that the earlier
view scripts had written from the same database. The untouched views passed.
Every other set failed with exit 1.

==================================  ===========================================  ==========================================
views                               faults                                       what it printed
==================================  ===========================================  ==========================================
first damaged copy                  clk_hr moved 2 um north in the LEF, a met5   7 FAIL lines, ``check_views: 7 failed``
                                    obstruction added, the ss model under the
                                    ff name
second damaged copy                 one antenna diode removed from the netlist,  ``check_views: 3 failed``
                                    the ss SPEF under the tt name, the hr input
                                    delay of s_axis_tdata[7] at 5.0 ns
earlier views                       none put in                                  ``check_views: 13 failed`` (corner SPEF
                                                                                 all 640.779 pF, clk_lr insertion
                                                                                 0.4 ns, arcs to clk_hr alone, LEF
                                                                                 obstructions on eight layers)
==================================  ===========================================  ==========================================

The first damaged copy printed::

    check_views: shaula_acq_ff_n40C_1v95.lib: clk_hr insertion 0.370 to 3.990 ns, script 1.664 ns derated (1.585 without), ratio 2.518: FAIL
    FAIL shaula_acq.lef: pin clk_hr met3 (0.0 946.71 0.8 947.01), met3 (0.0 944.71 0.8 945.01) in the layout
    FAIL shaula_acq.lef: obstructions on met1 met2 met3 met4 met5, not met1 met2 met3 met4
    FAIL shaula_acq_ff_n40C_1v95.lib: nom_temperature 100.0, not -40.0
    FAIL shaula_acq_ff_n40C_1v95.lib: nom_voltage 1.60, not 1.95
    FAIL shaula_acq_ff_n40C_1v95.lib: clk_hr insertion 0.370 to 3.990 ns against 1.585 ns from the insertion script
    FAIL shaula_acq_ff_n40C_1v95.lib: clk_lr insertion 0.372 to 4.030 ns against 1.601 ns from the insertion script
    FAIL slowest clock-to-output not in corner order: ss_100C_1v60 13.807, tt_025C_1v80 8.120, ff_n40C_1v95 13.807
    check_views: 7 failed

The view rules also stop on an SDC object that matches nothing. Writing the hr
SDC of this layout with the constraints of commit ad4715f, whose rate mux has
gates that the layout lacks, stopped make and deleted the SDC::

    [WARNING STA-0363] pin 'u_rate_mux.u_core_gate_lr.u_cell/Y' not found.
    [WARNING STA-0363] pin 'u_rate_mux.u_acq_merge.u_cell/Y' not found.
    make: *** [Makefile:240: .../handoff/shaula_acq_hr.sdc] Error 1

The damaged copies were made outside the repository and are not kept. The
check does not read the GDS beyond comparing it with the one streamed from the
final DEF, and it does not time the shift mode from the models, which have no
scan_clk arcs.

Faded tag bit
-------------

The model and bench changes of the faded ECO are the patches
eco/faded/model.patch and eco/faded/bench.patch, which scripts/eco_source.py
applies with the RTL patch to a copy of the released files. The bench then
reads the cases that the patched model writes into that copy. On the patched
RTL all twelve runs pass, with lines at 98.9% (1,526 of 1,543) and branches
at 99.0% (897 of 906). The cases that carry the bit are fades (first, last
and repetitions 1 to 4 faded, then a coasted frame), fade_edges, pairs and
faded_tags (both end repetitions faded, all eight kept, repetition 3 faded,
and repetition 4 faded with the tagged slot idle). The probes of rate_switch
and core_reset have repetition 3 faded (with its tag in the delay line
across a rate switch) and both end repetitions faded (after a core reset
that removed an unfaded tag).

The RTL patch was left as it is. Each RTL fault below was put in by a
wrapper around the patched top that changes m_axis_tuser[19] on its way to
the port, and the same wrapper with no fault passed all twelve runs.

==================================  ===========================================  ==========================================
check                               bad input                                    what it printed
==================================  ===========================================  ==========================================
tb/shaula_acq_tb.sv, every run      bit 19 inverted on detected tags             11 runs failed (not noise), ``beat 570
                                                                                 mismatch: expected tuser 030000 ...,
                                                                                 got tuser 0b0000``
tb/shaula_acq_tb.sv, every run      bit 19 held at 0, as in release 1.0          fades, rate_switch and core_reset
                                                                                 failed, ``expected tuser 0b0000 ...,
                                                                                 got tuser 030000``
tb/shaula_acq_tb.sv, tag format     a coasted tag showing the faded bit of the   fades failed, ``faded set on a coasted
                                    detection before it                          tag in tuser 0d0003``
tb/shaula_acq_tb.sv, every run      each detected tag showing the faded bit of   fades, rate_switch and core_reset
                                    the detection before it                      failed (core_reset at beat 4234, the
                                                                                 probe after the reset)
tb/shaula_acq_tb.sv, beat 2 check   bit 19 inverted, in a bench copy that        11 runs failed, ``tag 0 shows faded 1,
                                    leaves bit 19 out of its beat compare        but beat 2 of its estimate
                                                                                 (0000780000c31000) has frame count 0
                                                                                 and kept 8``
tb/shaula_acq_tb.sv, case files     the fades case with bit 19 cleared on its    ``case fades: tag 030000 on line 578
                                    first tag                                    against beat 2 0000770000720000 of its
                                                                                 estimate``
tb/shaula_acq_tb.sv, case files     the same tag with bit 20 set                 ``case fades: expected beat 570:
                                                                                 reserved tag bits 23:20 set``
tb/shaula_acq_tb.sv +test=fades     a bench copy whose fades run plays margins   ``1 detected tags seen, 0 of them
                                    alone                                        faded, so the faded bit was not seen
                                                                                 both ways``
tb/shaula_acq_tb.sv, coast bound    a bench copy that sends 8,192 samples after  ``bench fault: a sample that may meet a
                                    the stop in rate_switch                      coast moved by a clock stop``
tests/test_model.py, generator      a model that sets faded below seven kept     12 of 54 tests failed, and the generator
                                    repetitions                                  stopped with ``fades: tag 0: got (578,
                                                                                 0, 1, 0, 7), expected (578, 0, 1, 1,
                                                                                 7)``
==================================  ===========================================  ==========================================

The faulty copies were made outside the repository and are not kept. The
bench ran with seed 1 only. Mutants and the gate-level runs were not run on
the ECO's source.

Write enable copies
-------------------

tests/write_copies/run_write_copies.py binds a checker into every delay_line
and capture_buffer of the RTL and drives the design with tb/shaula_acq_tb.sv.
The checker computes the shared write enable that the copies replace from the
module's own inputs, as the unit works without copies, and compares each
bank's enable copy with it at every core clock edge from the first reset edge
on. The runner builds the RTL and a copy of it for each patch in
tests/write_copies/faults, runs six bench tests of each on three threads, and
fails when a run of the RTL differs or fails its bench, when a planted fault is
caught by no run, when the runs of the RTL miss a case that the enables depend
on, or when a patch, build or run does not complete. It is not part of the
sign-off bench, which also runs on the netlist.

It was run on release 1.0's RTL with Verilator 5.046 and took 125 s on three
threads:

======================  ============================  =======  =====================  ===============
build                   tests                         bench    enable mismatches      verdict
======================  ============================  =======  =====================  ===============
rtl/                    workload, gaps, core_reset,   6 PASS   0 in 136,008 cycles    pass
                        mux_reset, rate_switch,
                        reset_lengths
capture_enable_reset    the same                      6 PASS   43 to 85 in each run   caught 6 times
delay_enable_valid      the same                      6 PASS   512 to 1,362 in each   caught 6 times
                                                               run
======================  ============================  =======  =====================  ===============

The runs of the RTL reached 356 reset edges, 22,292 empty slots, 16 capture
freezes and 15 releases (one search was cut by a core reset), 2,083 edges in
test mode and 66 clock stops. The faulty copies still passed every bench run,
and the checker printed::

   capture_enable_reset   workload  PASS  19281  19282  43  caught
       MISMATCH u_capture bank 0 enable copy 1, shared enable 0, core cycle 1 at 371.5 ns
   delay_enable_valid     gaps      PASS  12136  12137  1362  caught
       MISMATCH u_delay bank 3 enable copy 1, shared enable 0, core cycle 1580 at 19319.5 ns
   write_copies: pass, 2 planted faults, 0 failures

The runner failed on these inputs:

==================================  ==============================================  =====
bad input                           what it printed                                 exit
==================================  ==============================================  =====
a fault patch whose context no      ``FAIL stale_context.patch did not apply:``     1
longer matches delay_line.sv        ``... Hunk #1 FAILED at 80``
``--test workload`` alone           ``not reached by the clean runs: test mode``    1
                                    ``edges, clock stops: FAIL``
==================================  ==============================================  =====

The checker was not run on the netlist, where the modules do not exist, nor
at LANES other than 3.

Scan exit
---------

tests/scan_flush/run_scan_exit.py traces the scan chains of a netlist and
loads them with chosen values: 1 in all six bank enable copies, a marked word
and address in each bank's data and address copies, 1 in both reset
synchronizer flops and in the delay line's input valid bits, and seeded random
bits elsewhere. The synchronizer and valid bits at 1 are the worst case, in
which the core runs two edges on scan data before the reset. With rst_n and
clk_rst_n low and scan_clk low, scan_en and then test_mode fall, clk_rst_n is
released, rst_n rises after the sixth clk_acq edge, and one sample is
presented for the third edge after that, the first that accepts a transfer.
Delay bank 0's address copy holds address 4, where that sample is written, so
the sample replaces the bank's scan word. The bench records every port-0
access of the six banks, the east port at every edge, and the banks' contents
at the end.

The outcome expected from the specification is that the port is undefined
until the core reset takes effect at the third clk_acq edge after the
restart, and 0 from that edge on except for the sample, 2,056 edges after its
accept edge. Scan data can be written into a capture bank up to the reset edge
and into a delay bank one edge later, since a delay copy follows the input
valid bits that the reset clears. No such word is read, because its valid bit
is 0, and the capture banks write every word again within 1,024 cycles of the
reset.

It was run on the hand-off netlist of the sixth pass (116,795 cells, 14,100
scan flops in eight chains of 1,762 and 1,763), which is release 1.0's design,
in Icarus with the kit's functional cell models, in 127 s. Every verdict
passed, with seeds 1 and 2 for the other flops:

=========================================== ==========================================================
item                                        result (seed 1)
=========================================== ==========================================================
port before the reset edge (undefined)      m_axis_tvalid 1 after the exit and at edge 1, est_valid 1
                                            at edges 1 and 2, with scan data on the data ports
port from the reset edge (edge 3) to 2,073  0 except the sample 5a3cc3a5 at edge 2,065 (accepted at
                                            edge 9)
scan data written                           the six marked words at edge 1, then delay bank 0 at
                                            edges 2, 3 and 4 (addresses 1e6 to 1e8) and capture bank
                                            0 at edge 3
delay banks after edge 4                    one write, the sample, at edge 14 to bank 0 address 004
capture banks after edge 3                  2,064 writes of 0 or the sample, no scan word left
words kept at the end                       the sample at delay bank 0 address 004, the scan words at
                                            delay bank 0 addresses 1e6 to 1e8 and the marked words of
                                            delay banks 1 to 3, never read
=========================================== ==========================================================

With seed 2 the three later delay words went to bank 2 (addresses 0f7 to
0f9), and the rest was the same. The specification's write-pipeline text
names only the one word of the first functional edge. The run lines were::

   port from the reset edge on: pass
       edges 3 to 2073, 1 valid beat(s), sample 5a3cc3a5 accepted at edge 9 and due at edge 2065
   delay banks after the scan writes: pass
       1 write(s): u_delay.u_bank0 edge 14 address 004 5a3cc3a5
   sample written over delay bank 0's scan word: pass
   capture banks keep no scan word: pass
   scan_exit: pass, 0 failed

With ``--early-release``, which releases rst_n with clk_rst_n before clk_acq
runs, against the rule that rst_n stays low for four clk_acq cycles once
clk_acq runs (specification, Both resets), the core was never reset and the
run failed::

   port from the reset edge on: FAIL
       edges 3 to 2073, 1045 valid beat(s), sample 5a3cc3a5 accepted at edge 9 and due at edge 2065; 1044 edges differ, the first edge 3: 1 000000 35536218 0 0000000000000000
   sample written over delay bank 0's scan word: FAIL
   scan_exit: FAIL, 2 failed

Timing was not simulated, and the exit was run with clk_hr as the core clock
only.

Acquisition timeline
--------------------

``run_write_copies.py --timeline`` builds the RTL with a probe
(tests/write_copies/timeline_probe.sv) bound into shaula_acq, runs
``+test=workload`` and prints each frame's events from n0, which it takes from
the case files as the line before each detected tag. It fails when the tag is
not at n0 + 2,057 or the three estimate beats do not start with it. On release
1.0's RTL it gave the figures in the specification (Acquisition timeline) in
39 s, the same in all four frames::

       n0 detect  start                   passes release result   tag   estimate margin
     1019     40     40         360,649,938,1227    1493   1515  2057  2057-2059    542  pass
   timeline: pass, 4 frames

With ``--lanes`` 4, 5 and 6 the results were ready at n0 + 1,230, 1,234 and
946. With ``--lanes 2`` (outside the accepted range, six passes) the bench
itself failed, ``detected tag tuser 030000 tdata db21dbcd without the first
estimate beat beside it``. A copy of the runner that expects the tag at
n0 + 2,056 failed every frame with ``timeline: FAIL, 4 frames``. The copy was
made outside the repository and is not kept.

Release 1.1
-----------

The recorded run of release 1.1 (runs/release_1_1.rst) ran every own check
on release 1.0's netlist and on the ECO's, with the same results on both:

==========================================  ===========================================================
check                                       release 1.0 and release 1.1 netlists
==========================================  ===========================================================
tests/clock_mux, 12.033 ns, ss and ff       27 of 27 each; narrowest phase 6.002 ns (clk_core, ff)
tests/clock_mux --exact-periods, ss and ff  21 of 27 each: the 6.0 ns phase missed (5.986 ns at ff)
tests/scan_flush                            9 of 9; the ECO's chains 0 and 2 have 1,763 flops
tests/scan_flush/run_scan_exit.py           pass
tests/reset_x, hr and lr                    no unknown control output after reset
scripts/latency_figures.py                  2,056 cycles in hr and lr, spread 0
flow/report_final_pipelines.tcl             every bank's copies beside its clk0, port-0 hold slack
                                            0.137 ns at worst
scripts/clock_insertion.tcl                 3.080 and 3.164 ns at ss, skew 0.446 ns (the ECO's from
                                            the view step, see runs/release_1_1.rst)
tests/write_copies, timeline probe (RTL)    pass, both planted faults caught; 4 frames as the
                                            specification's table
==========================================  ===========================================================

Scan entry
----------

tests/scan_flush/run_scan_entry.py enters shift from a running clock with
both clock gates closed and then flushes every chain. It resets the block in
hr (clk_hr at 12 ns, clk_lr running) and plays the doppler_five case until a
search has run and every GATE pin of both gates is 0, which first happens at
n0 + 2,057, when busy falls while the live gate is closed up to the next
window. The traffic then stops, clk_rst_n falls and stops clk_acq, rst_n
falls, and test_mode and then scan_en rise with scan_clk low. rst_n is
released before the first shift edge, because in test mode a low rst_n
drives core_rst_n low, which holds the search gate's GATE pin at 1 and would
hide its test enable. busy, live_enable and the GATE pin of every gate copy
must be 0 before test_mode rises and again before the first scan_clk edge.
The shift streams are those of run_flush.py (0011 over a full chain, then a
lone one at a place of its own in each chain), and every bit that leaves a
chain after its traced length is compared, up to the last shift cycle. The
bench also counts the gate copies whose GCLK stayed low in some shift pulse.

With ``--faults`` the same run is made on three copies of the netlist with
SCE tied to 0: on all 512 search gate copies, on all 8 live gate copies, and
on u_search_gate.u_cell alone. A fault is caught when the entry checks pass
and at least one chain fails. The script exits 0 only when the netlist passes
and every planted fault is caught.

It was run on release 1.2's hand-off netlist (117,610 cells, 14,199 scan
flops in chains of 1,774 and 1,775, 3,286 flops behind the search gate and
7,286 behind the live gate) in Icarus with the kit's functional cell models,
as run_flush.py runs it, four variants at once in 505 s. Entry came after
2,635 case lines, with busy high for 2,016 edges and the live gate closed for
the last 2,016.

===============================  ============  ==============  =====================  =======
variant                          entry checks  chains failing  copies missing pulses  verdict
===============================  ============  ==============  =====================  =======
netlist                          pass          0 of 8          0                      pass
search_gate_sce_cut              pass          6 of 8          512 of 512 search      caught
live_gate_sce_cut                pass          8 of 8          8 of 8 live            caught
search_gate_sce_cut_one_copy     pass          1 of 8          1 search               caught
===============================  ============  ==============  =====================  =======

Chains 4 and 5 hold no flop behind the search gate. With one copy cut, chain
3 missed 902 of its 3,652 bits. The functional contents shifted out first
held up to 58 unknown bits in a chain, from registers that the traffic never
loaded. The run ended::

   netlist: pass, 8 of 8 chains pass, 14199 flops
   search_gate_sce_cut: caught, 6 of 8 chains fail
   live_gate_sce_cut: caught, 8 of 8 chains fail
   search_gate_sce_cut_one_copy: caught, 1 of 8 chains fail
   scan_entry: pass, 3 planted faults, 0 failures

Two bad inputs were run on the same netlist, each with exit status 1.

==================  ===============================  ==================================================
option              bad input                        what it printed
==================  ===============================  ==================================================
``--enter-early``   entry at the first edge with     ``enables at 0 before test_mode rises: FAIL,
                    the live gate closed, while the  busy 1, live_enable 0, GATE at 1 on 512 search
                    search runs                      and 0 live copies``, the same before the first
                                                     scan_clk edge, and every chain passing
``--case noise``    a case without a detection       ``scan_entry: 11280 lines presented, the gates
                                                     were never both closed after a search``
==================  ===============================  ==================================================

Not run: entry in lr, capture cycles (scan_en at 0) and timing. The check
that clk_acq has stopped before rst_n falls was not seen to fail.
