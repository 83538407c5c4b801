# Shaula-ACQ

Shaula-ACQ is the burst acquisition engine of a ground-station coherent
laser-communication modem. It takes one dual-polarization sample per clock from
the coherent front end on its west edge, finds each burst's preamble, estimates
the Doppler rate and the 2x2 polarization matrix, and passes the stream to the
demodulator on its east edge after a fixed delay of 2,056 cycles, with a frame
tag on each frame's first post-preamble sample. It is one flat sky130hd block
with six `sky130_sram_2kbyte_1rw1r_32x512_8` macros, closed in the modes hr
(clk_hr), lr (clk_lr, 25.0 ns) and shift (scan_clk, 40 ns) on one layout.
clk_hr is 12.0 ns in the 83.33 MHz speed grade (signoff/shaula_acq.toml)
and 10.0 ns in the 100 MHz grade (signoff/shaula_acq_100mhz.toml), which
release 1.3 adds on the same layout.

![layout](runs/layout.png)

Release 1.4 is the current release. It mends the peak detector's detection
rule so that one preamble gives at most one detection, at its end (Release
1.4 below). Its third recorded attempt, `make signoff SIGNOFF_FLAGS=--record`
of commit cb53b4e (runs/release_1_4.rst), ended **SIGNOFF PASS** in both
configurations on one layout, 30 checks each: setup +1.989 ns at 12.0 ns
and +0.049 ns at 10.0 ns (ss, hr), hold +0.052 ns (ff), power on the
bench's workload 133.11 mW against the goal of 147 mW and 159.67 mW at
10.0 ns. The project's own checks on that layout pass, clock skew 0.540 ns
(hr) and 0.562 ns (lr) at ss among them, except the four rate-switch runs
with the pin clocks at exactly 12.000 and 10.000 ns, whose narrowest phase
misses half the period by up to 15 ps (pulse_width_exact_12ns and
pulse_width_exact_10ns in signoff/pending). That target is therefore not
met, and `signoff run --release` was not run. The layout picture above is
that of the record.

## Targets and measured results

"ss" is ss_100C_1v60, "tt" tt_025C_1v80 and "ff" ff_n40C_1v95. "R1.4" is
release 1.4's recorded run, its third recorded attempt: `make signoff
SIGNOFF_FLAGS=--record` of commit cb53b4e, with the sign-off command of each
configuration and the project's own checks on its one final layout
(runs/release_1_4.rst). "R1.3" is release 1.3's recorded run, attempt 3 at
commit a376f26 (runs/release_1_3.rst). The 83.33 MHz figures are
signoff/shaula_acq.toml's (clk_hr 12.0 ns), the 100 MHz figures
signoff/shaula_acq_100mhz.toml's (clk_hr 10.0 ns). The first two attempts
of release 1.4 and the figures of releases 1.1 and 1.2 are in their run
records.

| target | limit | release 1.4, 83.33 and 100 MHz (R1.4) | release 1.3, 83.33 MHz (R1.3) | release 1.3, 100 MHz (R1.3) | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** in both, 30 passed | **SIGNOFF PASS**, 30 passed | **SIGNOFF PASS**, 30 passed | `signoff run --record`; runs/reports/signoff_release_1_4.txt and signoff_release_1_3.txt |
| throughput | 1.0 sample per cycle or more | 1.0 | 1.0 | 1.0 | bench `+test=workload` |
| sample latency, hr and lr | at most 2,056 cycles, equal in both modes | 2,056 in hr and in lr at both grades, spread 0; gatesim 24 of 24 | 2,056 in hr and in lr, spread 0 | 2,056 in hr and in lr, spread 0 | scripts/latency_figures.py and sign-off gatesim (24 of 24 in both) |
| power on the bench's workload | at most 147 mW at 12.0 ns (20% below release 1.1) | 133.11 mW; 159.67 mW at 10.0 ns (no goal) | 129.90 mW (sign-off power check) | 155.82 mW (no goal); 155.56 mW by unit, runs/reports/power_release_1_3_100mhz.txt | sign-off power and goals; make power-breakdown |
| bench | every run passes | 17 of 17 in both | 17 of 17 | 17 of 17 | sign-off bench |
| coverage | 90% of lines and branches | 98.9% of lines and 99.0% of branches by the main bench alone | 98.9% of lines (1,580 of 1,597), 99.0% of branches (900 of 909) | the same | sign-off coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 16 of 20 control (survivors below) | 29 of 30, 17 of 20 control (one more proved equivalent); survivors below | the same draw | sign-off mutants |
| size | 38,000 cells planned | 100,887 cells synthesized (+186 on release 1.3); 126,040 instances in the hand-off netlist | 100,701 cells synthesized at LANES 3 (+6,126 on release 1.2); 125,777 instances in the hand-off netlist; sign-off's size count 98,739, buffers and ties aside, against its bound of 114,000 | the same netlist | sign-off size; check_views.py |
| outline | frozen die 5,382,400 um2 at most | the same | die 2,834.98 x 1,898.56 um, core 2,814.74 x 1,876.80 um, as release 1.1 | the same layout | sign-off size, placement |
| clock insertion from clk_hr and clk_lr | 3.5 ns at every corner | ss 3.212 ns (hr), 3.291 ns (lr); tt 1.793, 1.837 ns; ff 1.194, 1.222 ns | ss 3.252 ns (hr), 3.327 ns (lr); tt 1.822, 1.864 ns; ff 1.205, 1.232 ns | the same tree | scripts/clock_insertion.tcl on final.odb |
| clock skew | 0.6 ns | ss 0.540 ns (hr), 0.562 ns (lr); tt 0.312, 0.324 ns; ff 0.198, 0.207 ns | ss 0.548 ns, tt 0.301 ns, ff 0.190 ns | the same tree | the same |
| narrowest clk_acq and clk_core phase, clk_hr at exactly 12.000 or 10.000 ns | half the high-rate period: 6.0 or 5.0 ns | **missed**: at 12.000 ns ss 5.992 ns (clk_acq high) and 5.997 ns (clk_core high), ff 5.989 and 5.985 ns; at 10.000 ns ss 4.992 and 4.997 ns, ff 4.989 and 4.985 ns | **missed**: ss 5.990 ns (clk_acq high), 5.994 ns (clk_core high); ff 5.989 and 5.985 ns | **missed**: ss 4.990 and 4.994 ns; ff 4.989 and 4.985 ns | tests/clock_mux `--exact-periods` on the routed netlist with SDF (pending rows) |
| the same, clk_hr at 12.033 or 10.033 ns | 6.0 or 5.0 ns | at 12.033 ns ss 6.008 and 6.013 ns, ff 6.005 and 6.001 ns; at 10.033 ns ss 5.008 and 5.013 ns, ff 5.005 and 5.001 ns | ss 6.006 and 6.010 ns; ff 6.005 and 6.001 ns | ss 5.006 and 5.010 ns; ff 5.005 and 5.001 ns | tests/clock_mux, seed 1 |
| rate switch settle | within 8 clk_lr cycles | at most 7.02 clk_lr cycles at ss, 7.00 at ff, at both grades | 7.01 clk_lr cycles at ss, 7.00 at ff | 7.01 and 7.00 | the same |
| setup and hold, all modes | no negative slack | setup +1.989 ns (12.0 ns) and +0.049 ns (10.0 ns) at ss in hr, hold +0.052 ns at ff; runs/reports/worst_paths_release_1_4.txt and _100mhz.txt | setup +2.009 ns at ss (hr), hold +0.075 ns at ff; runs/reports/worst_paths_release_1_3.txt | setup +0.069 ns at ss (hr), hold +0.075 ns at ff; runs/reports/worst_paths_release_1_3_100mhz.txt | sign-off slack (66 of 66 in each) |
| routing, antennas, parasitics | clean, every net | the same checks pass | routing 6 of 6, antenna and parasitics pass | the same | sign-off |
| slew and capacitance | Liberty and SDC limits | met at every corner, 28 of 28 in both | met at every corner, 28 of 28 | 28 of 28 | sign-off electrical |
| slew on the write pipelines and SRAM pins at global route | 0.45 ns at ss (90% of the limit) | worst 0.442 ns, 0 of 2,677 pins over at global route; on the final layout 0.469 ns, 1 of 3,375 pins over 0.45 ns and none over 0.5 ns | worst 0.444 ns, 0 of 2,768 pins over; on the final layout 0.474 ns, 9 of 3,440 pins over 0.45 ns and none over 0.5 ns | the same layout | flow/report_pipelines.tcl at global route; flow/report_final_pipelines.tcl |
| clocks | built tree, sharp edges, port registers near the mean | 15 of 15 | 15 of 15 | 15 of 15 | sign-off clocks |
| static IR drop, DRC, LVS | 3% per rail, clean | IR 0.052% (VDD) at 12.0 ns, 0.062% at 10.0 ns; DRC 3 of 3, LVS 10 of 10 | IR 0.052% (VDD) and 0.047% (VSS); DRC 3 of 3, LVS 10 of 10 | IR 0.062% (VDD, 1.12 mV, 7.2 mW per SRAM) and 0.057% (VSS); DRC 3 of 3, LVS 10 of 10 | sign-off ir, drc, lvs |
| register equivalence | every register | equiv 6 of 6; rtl 7 of 7, with 1 of 43,553 compare points (u_peak.best_margin[23]) resting on random runs | equiv 6 of 6 (14,255 registers' next states, 14,251 clocks and resets); rtl 7 of 7, with 1 of 43,535 compare points (u_peak.best_margin[23]) resting on 64 random runs of 20,000 cycles, which find no difference | the same | sign-off equiv and rtl |
| clock gates against ungated copies | no difference where the ports can see it | 12 bench runs with 0 mismatches; the four planted faults (search gate closing one edge early, opening late, a late detector restart, a restart one sample late) caught | 12 bench runs with 0 mismatches; the three planted faults (search gate closing one edge early, opening late, a late detector restart) caught | the same RTL | tests/clock_gating |
| write enable copies, timeline, correlator sums, peak replace | pass, each seen to fail on its planted faults | write copies pass on six bench runs, both planted faults caught; timeline 4 frames, detect at 263, margin 319 cycles; correlator sums pass, its planted fault caught; the replace test passes, its four planted faults caught; the detector bench passes and fails its four detection runs with the previous rule planted | write copies pass on six bench runs, both planted faults caught; timeline 4 frames, detect at 40, margin 542 cycles; correlator sums pass, its planted fault caught; the peak detector's replace test passes, its three planted faults caught | the same RTL | tests/write_copies, tests/correlator, tests/peak_replace |
| the RTL against its own copy with the live gate held open (R1.4), against release 1.1's and 1.2's (R1.3) | equal at every port under the operating conditions (R1.4); equal to 1.2, to 1.1 except a threshold packet in the free span (R1.3) | equal at every port in 5,826 sweep runs and 377 threshold-packet runs at 12.0 ns; its planted fault caught in development | equal to release 1.2 in all 1,964 early-preamble runs and 102 threshold-packet runs; equal to release 1.1 in the 1,964 runs, and the fade_threshold packet differs only at tlast n_pred - 250 to n_pred - 221, inside the free span to n_pred - 188 (both at clk_hr 12.0 ns in this run) | the same RTL (not run at 10.0 ns in R1.3) | tests/release_comparison |
| scan chains, scan entry, reset_x, scan exit | pass | 8 chains flush (9 of 9 checks, 14,233 scan flops); scan entry passes and its three planted faults fail it; no unknown control output after reset in hr and lr; scan exit passes | 8 chains flush (9 of 9 checks, 14,227 scan flops); scan entry from a running clock with both gates closed passes and its three planted faults fail it; no unknown control output after reset in hr and lr; scan exit passes | the same netlist | tests/scan_flush, tests/reset_x on the final netlist |
| hand-off views | every view matches the layout | 15 of 15 views pass (181 ports, 126,040 instances), model insertion ratio 1.000 at every corner | 15 of 15 views pass (181 ports, 125,777 instances), the SDCs of hr, lr and shift of both grades among them; the models' insertion equals the insertion script's from an ideal edge at the pins (ratio 1.000) | the same views | scripts/check_views.py |
| CI | 20 minutes | 1,140 s at the landing of 2f60fdf; a rehearsal of cb53b4e (`bash .ci/run` in a clean clone with an empty HOME, beside the record's sign-off runs at a lower priority) passed in 1,457 s, and one of c687635 with nothing beside it in 1,263 s, over the aim; 1,283 s at the landing of 17bffe9; after the detector bench's sixth run and second planted fault, a rehearsal of 8949aae with nothing beside it passed in 1,859 s on this session's machine, whose global placement took 23 minutes; the CI's own time is the CI host's | **missed** by the CI's own run: 1,530 s at the landing of a376f26, the record's commit; a rehearsal of 1ff5b99 (`bash .ci/run` in a clean clone with an empty HOME on this machine's 15 cores, nothing beside it) took 1,070 s (Misses below) | the same run | .ci/run |

The size is 2.6 times the planned 38,000 cells at the smallest accepted lane
count (98,927 cells in sign-off's count, buffers and ties aside, at LANES 3). runs/synthesis_lanes.rst gives the sweep and the cause.

## Misses and weaknesses

- The 6.0 ns phase of clk_acq and clk_core at a pin clock of exactly
  12.000 ns is missed by up to 15 ps on release 1.4's recorded layout
  (5.985 ns, clk_core at ff), as on releases 1.2 and 1.3 (release 1.1:
  14 ps, 5.986 ns). The gate and
  merge NAND3s take the rising and the falling pin edge through different
  arcs, and the difference changes sign between ss and ff with the load and
  the input edge. Three attempts (every mix of the three NAND3 sizes, the
  clock on input C, a lighter core merge load) left at least 10 ps
  (runs/netlist_results.rst, specification, Pulse width). With clk_hr at
  12.033 ns, as the bench picks it, every phase passes, with 1 ps to spare
  (clk_core high, 6.001 ns at ff).
- Release 1.4's margins are thin: setup +0.049 ns at ss in hr at the
  100 MHz grade and the skew at ss 0.562 ns in lr against 0.6 ns
  (runs/release_1_4.rst). The tree's trim balances the columns on
  placement parasitics, while the spine's double-spacing rule is laid at
  global route, after it. On release 1.4's second recorded attempt the far
  east column then arrived about 0.1 ns early and the skew at ss read
  0.640 ns, although both sign-off configurations passed. The routed skew
  stage (flow/eco_skew.tcl) now moves that column's root a drive step down.
  It reads the skew in the flow SDC's mode (hr) alone, and lr reads
  0.022 ns wider on the record. Release 1.3's record had the same thin
  margins (setup +0.069 ns at 10.0 ns, skew 0.548 ns), after two failed
  attempts (runs/release_1_3.rst). Release 1.3's RTL synthesizes to
  100,701 cells, 6,126 more than release 1.2's. 3,852 of them came with a
  last change that adds no logic: ABC maps the flat design in one call and
  moves the count by about 4% on changes that leave the logic equal (a
  rename alone gave +3,975), while the area moved by 0.7%
  (runs/speed_grade.rst).
- The same miss stands at the 100 MHz grade: at exactly 10.000 ns the
  narrowest phase is 4.985 ns (clk_core at ff) against 5.0 ns, for the same
  cause, and 5.001 ns at 10.033 ns (pulse_width_exact_10ns in
  signoff/pending), on release 1.2's netlist and again on the netlists of
  release 1.3's and 1.4's recorded attempts, whose exact 12.000 ns runs give
  5.985 ns as release 1.2's do.
- CI took 1,140 s at the landing of 2f60fdf, under its aim of 20 minutes,
  but 1,530 s at the landing of a376f26, release 1.3's record, and 1,283 s
  at the landing of 17bffe9. A rehearsal of c687635 from a clean clone with
  an empty HOME, alone on that session's machine's 15 cores, took 1,263 s.
  One of 8949aae, with the detector bench's window_packets run and its
  planted fault, took 1,859 s alone on this session's machine (15 cores of
  an Intel Xeon at 2.00 GHz), where global placement took 23 minutes beside
  the benches; the benches and checks ended 8 minutes before the flow. The
  margin therefore depends on the CI host, and the aim is missed on this
  machine. Global placement of the 100,887-cell netlist, which CI runs, took
  15 to 17 minutes on 14 threads on earlier machines, with two
  timing-driven rounds of repair_design inside it.
- make signoff runs the comparison of the RTL with its live gate held open
  (tests/release_comparison) at clk_hr 12.0 ns only.
- The main testbench is locked, so the four cases of release 1.4's detection
  rule run in an extra bench (tests/detector/detector_tb.sv). The sign-off
  bench check does not run an extra bench; its coverage and mutant checks
  do, and CI and make signoff run it through tests/detector/run_detector.py
  with the previous rule planted.
- No run of the locked main testbench shows a window that a configuration
  packet writes on its last beat, which the decoder applies from that beat
  itself rather than from its shadow register. The extra bench's
  window_packets run covers it: a generated case with two packets that end
  with a window write (40, then 4 during the first frame's payload) and
  frames 20 and 6 samples late, so that the second frame is detected only
  inside the wide window and the third coasted only outside the narrow one.
  tests/detector/run_detector.py --faults plants the lost write
  (tests/detector/faults/window_last_beat_lost.patch), and window_packets
  fails it with a coasted tag at slot 4,674 where the detected tag is due at
  4,694 (the run of commit 2abf2bb). Release 1.4's recorded bench, coverage
  and mutant figures were made before this run was in the bench.
- The sign-off coverage report of the CI rehearsal of 8949aae
  (coverage/uncovered.txt, all benches) lists two more last-beat writes
  that no run reaches: a packet whose last beat writes frame_length
  (rtl/config_decoder.sv line 186) or rate_base (line 216). A lost write of
  either field on a last beat would pass every bench run. No test for them
  has been added.
- A preamble that ends before t0 + 510 after a core reset, where t0 is the
  first accepting edge, is not detected, although it may start after the
  reset (specification, Peak detector). The detector cannot tell its run
  from one that began before the reset.
- The port comparison with the live gate held open does not catch a restart
  one sample late (DETECT_LOOKBACK 509, tests/release_comparison/faults):
  under the operating conditions the candidate that it skips never changes
  a detection in the window. The clock-gating check catches it. A second
  preamble in the frame, outside the operating conditions, with a
  fade_threshold packet before the restart gives different ports, as the
  specification allows (Power, Operating conditions).
- The flow's repair sessions time one corner each. The slew ECO at ss
  resized a hold ECO's delay cell on the fifth pass's first build, which then
  missed output hold at ff by 0.085 ns; a second hold stage now follows it.
- Mutant survivors, each with no test that stays inside the specification:
  the frequency estimator's product_step bit 1 (the mutant visits the same
  eight products in another order, and the sums are read only after the
  eighth), search_control's idle state stuck at 1 (it changes only a start
  that arrives while a search runs, which the accept windows rule out), and
  rate_clock_mux line 161's acknowledge term stuck at 1 (after a clk_rst_n
  pulse seen on one edge only, the mutant restarts clk_acq at another edge,
  which the specification leaves free while it holds every stated property),
  and capture_buffer line 51's hold value of the write pointer with bit 5
  stuck at 0. That mutant moves the write position back by 32 words only
  while the capture is frozen, and a freeze reads only the 517 words written
  before it. The flywheel accepts the next detection no earlier than n0 +
  3,841, the capture is released 1,453 cycles after its freeze, a core reset
  blanks the detector until t0 + 255, and a stop pauses the capture and the
  flywheel alike (specification, Capture buffer, Flywheel, Core reset), so
  every later freeze finds its 517 words written after the release. The bench
  with the mutant put in by hand gave output logs identical to the RTL's in
  all twelve runs. These four are release 1.0's draw. The ECO
  configuration's draw, on the patched RTL, keeps the first three and 104 and
  has search_control line 280's state term stuck at 1 in next_rate's update
  (survivor 96) in place of 111. next_rate then steps whenever prepare_bit is
  0, but prepare_bit counts down only in PREPARE_MULTIPLY and is set to
  CENTRE_W - 1 in every other state, so from the second cycle after reset it
  is 0 only in PREPARE_MULTIPLY, and the mutant steps exactly when the RTL
  does. No test can tell them apart.
- The ECO's draw placed no mutant in the new logic (tag_faded and bit 19).
  The faults put on bit 19 by hand (inverted, held at 0, a coast showing the
  previous bit, each tag showing the previous detection's bit) each fail the
  bench (runs/own_checks.rst, Faded tag bit).
- The ECO script reads accept, the decision and the tag strobe off released
  registers' pins, and fails unless those registers are of the kinds that the
  reading assumes. That guard was not run on a netlist that breaks it.
- A scan exit writes scan data into the banks before the core reset takes
  effect (design review W3). tests/scan_flush/run_scan_exit.py ran it on
  release 1.0's final netlist with every bank enable copy, the reset
  synchronizer and the delay line's input valid bits loaded with 1. The first
  functional edge wrote a marked word into each of the six banks, and the next
  three edges wrote four more from the scan-loaded pipeline (three into the
  delay bank at the loaded pointer, one into a capture bank). None of them was
  read. From the reset edge, the third clk_acq edge, the port was 0 except for
  the sample accepted in the first cycle after the reset, which left 2,056
  edges later from the address that had held delay bank 0's scan word. Before
  the reset edge, m_axis_tvalid and est_valid showed the east registers' own
  scan contents, which the specification leaves undefined.
- The RTL assertions check each bank's enable copy only for one-hot. The
  enable copies are compared in every cycle with the shared enable that they
  replace by a checker bound into delay_line and capture_buffer
  (tests/write_copies), on six bench runs of the RTL. It stays outside the
  sign-off bench, which also runs on the netlist, where those modules do not
  exist. A delay enable copy blind to the valid bit and a capture enable copy
  not cleared by rst_n, which had passed every bench run, both fail it
  (runs/own_checks.rst).
- In release 1.1 the clock tree stage builds one branch for a column's
  channel pins under both macro rows, and the slew ECO splits each net that
  reaches both rows (runs/write_pipelines.rst). The tree stage of the source
  now splits them itself; release 1.1 keeps the split in its slew ECO.
- Release 1.1's worst setup path at ss in hr (+0.123 ns,
  runs/reports/worst_paths_pass6.txt) is the tail of scan chain 0: a lane
  register in the central channel drives scan_out[0] in the south-west corner
  through 25 wire buffers. The source now ends each chain on the flop nearest
  its scan_out buffer (0 to 94 um on the first gated run); release 1.1 keeps
  its chains.
- Release 1.2's draw of mutants (30 of 30, 17 of 20 in control logic, one
  more proved equivalent) leaves survivors 96 (search_control line 281's
  prepare state in next_rate), 104 (capture_buffer line 51's write pointer
  bit 5) and 105 (search_control line 174's idle state at a start), which are
  three of the survivors described above. None lies in the gating logic.
- Release 1.4's draw (R1.4, 29 of 30, 16 of 20 in control logic) keeps
  survivors 1, 96, 104 and 105 and adds 93 (frequency_estimator.sv line
  211, segment_count != 0 stuck at 1). It differs only when a segment
  arrives with segment_count 0 while a product is under way, and no input
  was found that does so; that it is equivalent was not proved. 109
  (search_control.sv line 314, prepare_state == PREPARE_IDLE stuck at 0),
  which survived the first attempt's draw, is caught by the locked
  testbench's core_reset run and by the detector bench's reset_in_search
  run. Survivor 1, the correlator's operand bit, is caught by
  tests/correlator.
- Release 1.2: a search gate that closes one edge early
  (at n0 + 2,056) changes nothing that the bench or the clock-gating check can
  see, because busy and result_valid are on clk_core and nothing on
  clk_search changes after the last selection. The planted fault therefore
  closes the gate one edge before the last selection, which only the doppler
  run sees. The span to n0 + 2,057 is margin in this RTL (specification,
  Power).
- Release 1.2: the comparison with release 1.1's RTL behind G3 and G4
  (tests/release_comparison, runs/release_comparison.rst) runs in hr at
  LANES 3 with one seed for each run, and compares the ports, not the two
  detectors' held candidates.
- The scan flush holds test_mode at 1 from its first cycle. Scan entry from
  a running clk_hr with both gates closed is tested apart
  (tests/scan_flush/run_scan_entry.py, runs/own_checks.rst, Scan entry), in
  hr only and without timing. It releases rst_n after test_mode rises and
  before the first shift edge, because a low rst_n in test mode holds the
  search gate's enable at 1 and would hide a cut test enable. Its check that
  clk_acq has stopped before test_mode rises was never seen to fail.
- Release 1.2: its skew at ss is 0.469 ns, 0.13 ns inside the 0.6 ns limit,
  and its insertion in lr at ss 3.337 ns, 0.16 ns inside 3.5 ns.
- Release 1.2's flow SDC left test_mode free, and its path through the core
  reset to the 512 search gate copies read -0.084 ns in the flow's last
  session. The flow SDC now holds test_mode at 0 as the rate modes do, and
  the setup ECO no longer takes that path as false. The ECO still removes no
  buffer, because release 1.2's run stopped there with GRT-0703 (no routing
  segment at a pin) on the gate enables' buffer chains, and the cause in the
  router was not found.
- The flow SDC leaves scan_en free for the shift paths' hold repair but
  leaves out its setup paths, which read -0.39 ns against the hr budget at
  10 ns (runs/speed_grade.rst). Every sign-off mode holds scan_en by case
  analysis, so its change between shift and capture is timed in no mode, as
  in release 1.2.
- Release 1.2: the last slew stage judges the hold stage's wires and then
  routes its own repeaters; only the estimates of those new wires are read
  after it, so a net that its own routing lengthens is seen first by
  sign-off. On the release run sign-off found none.
- Release 1.2: the trial trees that chose 32 gate copies and the padding
  (runs/gated_pass1.rst) are judged by the insertion script's spread alone.
  Their slew figures came from OpenSTA sessions that were not committed and
  are withdrawn.
- tests/reset_x models each synchronizer as taking a change one edge early or
  late, which stands in for metastability pessimistically.
- The design is 2.6 times its planned size (98,927 cells in sign-off's count).

## Release 1.4

Release 1.4 mends the peak detector's detection rule, so that one preamble
gives at most one detection, at its end, and none when its end does not
qualify (specification, Peak detector). The previous rule confirmed a local
best after 32 samples and cleared it, so later positions of the same
preamble's run became detections of their own: after a core reset whose
blanking ended inside a preamble's run, for a frame just outside the lock
window (dropped at its end, then accepted 64 samples late in every later
frame), with min_kept 8 and a repetition at zero, and where the run's
greatest margin came more than 32 samples after a lesser best. What changed:

- Every position with a kept window and a metric at or above the threshold
  is ranked by its margin, and a best is held for RUN_SPAN = 255 samples,
  one run's span, before it is confirmed. The confirmed best is a detection
  only when it keeps min_kept repetitions and was tested at least a run's
  span after the blanking, so a preamble that ends before t0 + 510 after a
  core reset is not detected.
- DETECT_OFFSET follows from the hold and is 263 (was 40). The ports do not
  move: the latency stays 2,056, and the tag and beat 0 stay in the tagged
  sample's cycle. The result now comes 319 cycles before the tag at LANES 3
  (was 542), measured by the timeline probe.
- The live gate's restart is derived again: DETECT_LOOKBACK = 2 x RUN_SPAN
  = 510 puts the first candidate after a restart at the first candidate of
  any run that can reach the window, so RESTART_LEAD = 1,030 (was 777), and
  a frame in lock runs the correlator and combiner for 2W + 1,031 edges
  (was 2W + 778). Under the operating conditions no threshold packet has a
  free outcome any more.
- The four cases run in an extra bench of the same top,
  tests/detector/detector_tb.sv, because the main testbench is locked. Each
  fails with the previous rule planted (tests/detector/run_detector.py
  --faults). A fifth run of that bench, reset_in_search, resets the design
  while the search loads its lanes and again in a hypothesis pass. The
  locked bench's core_reset run cuts the workload DETECT_OFFSET + 27 cycles
  after the second frame's tag line, so its reset also takes effect while
  the search loads its lanes; it fails with mutant 109 applied by hand (an
  estimate beat differs) and passes with it where the cut is the earlier
  literal 67. The reference model follows the new rule, with three new
  generated cases, and none of the 19 earlier cases' expected outputs
  changed.
- tests/release_comparison now compares the RTL with the same RTL with its
  live gate held open, since releases 1.1 to 1.3 detect by the previous
  rule. The clock-gating check and the peak detector's replace test follow
  the new figures and rule, each with a new planted fault.

The layout flow changed in three places for release 1.4:

- The tree stage holds every driver of the tree's levels to an estimated
  0.42 pF, cutting a group over it into parts with a driver each, so no
  level net of a far column is left over the slew limit at ss.
- Global route puts the seven spine nets on a double-spacing rule on met3
  and met4.
- A routed ECO stage, 5_3_8_skew (flow/eco_skew.tcl), brings the skew at
  ss within 0.56 ns by moving the earliest column's root one drive step
  down. On the record it resized clock_core_499 from clkinv_16 to clkinv_8.

The record is the third recorded attempt. Its layout was built by `make
final views-handoff` at commit cb53b4e, from the skew stage on, in a copy of
the second attempt's build folder, and `make signoff SIGNOFF_FLAGS=--record`
of the same commit ran from 16:12 in a clean clone with the locked files
beside it, whose build folder was that folder, with no stage redone. The
first attempt failed sign-off on one tree net's slew at ss, and the second
passed sign-off at both grades but missed the skew at ss (0.640 ns); their
figures and causes are in runs/release_1_4.rst.

## Release 1.3

Release 1.3 adds the 100 MHz speed grade (clk_hr 10.0 ns, hr budgets of 4.5
and 4.0 ns, 0.30 ns of setup uncertainty, 7.2 mW per SRAM for IR) without
giving up the 83.33 MHz one: one layout, closed against the 100 MHz
constraints and signed off by both configurations. What is in:

- constraints/grade.sdc sets the high-rate period from HR_PERIOD, which each
  configuration's modes set (12.0 and 10.0) and flow/config.mk sets to 10.0
  for the flow. clk_hr in every mode, every bound of one high-rate period and
  the hr port budgets follow it. designs/shaula_acq_100mhz.json is
  design.json with clk_hr at 10.0 ns (tests/test_designs.py holds the two
  together). The hand-off views carry the SDCs of both grades.
- The flow SDC holds test_mode at 0 as the rate modes do and leaves out
  scan_en's setup paths; the repair of slew, capacitance and fanout runs with
  test_mode free, because repair_design passes over held nets.
- The RTL fixes the three path groups that failed when release 1.2's RTL was
  placed against 10 ns (runs/speed_grade.rst), with no stage added and no
  value moved by a cycle. DETECT_OFFSET is derived from the stage latencies
  (5 + 1 + 2 + 32 = 40) in the package and the model, and a [[fault]] of
  both configurations adds a live-path stage with the offset left at 40,
  which the bench fails. The specification states the timeline, spans and
  leads again from the RTL (runs/release_1_3_checks.rst).
- New checks: tests/release_comparison against release 1.1 and release 1.2
  (every run equal to release 1.2 at every port, at 12.0 ns in the record
  and at 10.0 ns in development),
  tests/correlator (the mutant that the bench misses in the carry-save
  sums), tests/scan_flush/run_scan_entry.py (scan entry from a running clock
  with both gates closed, and three planted faults), tests/clock_mux at
  both grades.
- The design review of the release's changes is in doc/design_review.rst
  (Release 1.3), with its five findings and the cases that showed no fault.

- After the first recorded attempt: the last slew stage repairs setup
  again on the hold stage's extraction (flow/eco_slew_last.tcl), the peak
  detector decides its replace test in carry-save form beside the candidate
  test (981c84b, 25 to 18 cell levels to the enables), ABC's delay target
  follows the grade (the netlist is the same), and the tree hangs the east
  half of the far columns from a second far inverter (1d02ab0). A mutant
  draw at 4d05db5 gave 29 of 30 and 17 of 20 in control logic, with the
  same survivors as before and no mutant drawn in the new comparison. The
  peak detector change was reviewed after the rest of the release
  (doc/design_review.rst, R4 and R5), and tests/peak_replace (`make
  peak-replace`) now holds the replace test to the specification's rule
  with three planted faults; its first recorded run is the record's.
- After the second recorded attempt: make signoff runs the two sign-offs
  one after the other, the two pending rows that no longer fail are gone,
  and the tree's trim may grow a padding buffer to a clkbuf_16 (1134906 and
  48a3c0e). scripts/spine_report.tcl (`make spine-report`) reports the
  clock spine's slews and the register arrivals below each spine load on a
  routed layout; it was written after the record and read the record's
  files.

Release 1.3 was recorded from its third recorded attempt, `make signoff
SIGNOFF_FLAGS=--record` of commit a376f26 from 11:32 (final layout at
14:02, both sign-offs from 14:22 to 15:38, make's exit at 16:12), whose
figures the targets table gives. The two earlier attempts, commits 9ee2764
and 1d02ab0, and the development runs before them are in
runs/release_1_3.rst with their figures and causes, with layout pictures of
attempt 1 and 2 (runs/layout_release_1_3_attempt1.png and _attempt2.png).

Development run 1 stopped in the slew stage because test_mode's net to the
gate copies had no buffer, which commit 4c51ddd fixes. Development run 2
stopped in the same stage's antenna round with DRT-0352 (congested route
guides), which commit 9ee2764 fixes (runs/speed_grade.rst,
runs/release_1_3.rst).

## Release 1.2

Release 1.2 is release 1.1 with two clock gates (specification, Power), which
recover power without changing anything seen at the ports: the search lanes,
the frequency estimator and the search datapath run only while a search is
busy, and the live correlator and combiner, while LOCKED, only around each
frame's window. The faded bit is in the source (it was release 1.1's ECO).
It was recorded from `make signoff SIGNOFF_FLAGS=--record` in a clean clone
with the locked limits beside it, started five times: faults that a sign-off run on the last development
layout and the first four starts found were fixed in the flow by commits
640676e, 406475a, 6101326 and c4463ee, each taken into the clone before make
redid the stages that it changed; every figure of release 1.2 comes from the fifth start at commit c4463ee
and the stages that it reused (runs/release_1_2.rst; its layout picture is
runs/layout.png as committed at 3bfcc97). Its sign-off run ended
**SIGNOFF PASS** with 30 checks passed (runs/reports/signoff_release_1_2.txt,
runs/signoff.csv). Power on the bench's workload is 128.37 mW, 30% below
release 1.1's 183.67 mW, inside the goal of 147 mW. One target that the
command does not measure is still missed: the 200-switch netlist simulation
with the pin clocks at exactly 12.000 ns and 25.000 ns gives a narrowest
clk_acq phase of 5.988 ns and clk_core phase of 5.985 ns, against 6.0 ns. It
passes with clk_hr at 12.033 ns. The miss stands in signoff/pending under the
project's own key pulse_width_exact_12ns, and `signoff run --release` was not
run. Every other project check passes on release 1.2's layout: clock
insertion and skew at every corner, the rate-switch runs at 12.033 ns, the
scan flush and scan exit, reset_x in hr and lr, latency, the write enable
copy check with its timeline probe, and the clock-gating check with its three
planted faults (runs/release_1_2.rst). The make target exits 1 for the two
`--exact-periods` runs alone.

What it changed from release 1.1:

- The faded bit is in the RTL, model and generated cases, and the locked
  bench (release 1.1's, reading tests/cases/) passes 17 of 17 on it. The
  faded ECO's patches, scripts and configuration left make signoff.
- scripts/power_breakdown.py (`make power-breakdown`) measures power by unit
  and by kind on the bench's workload: 183.36 mW on release 1.1's layout
  against its sign-off figure of 183.67 mW, and 128.14 mW on release 1.2's
  against 128.37 mW (runs/power.rst).
- Two clock gates (rtl/clock_gate.sv around sdlclkp_4, test enable on
  test_mode): the search lanes, the frequency estimator and the search
  datapath run only while search_control's busy is set, and the correlator
  and combiner run in ACQUIRE and, in LOCKED, from a restart 777 cycles
  ahead of each window's first detect cycle to the frame's decision. The peak
  detector is blanked after a restart as after a core reset (specification,
  Power).
- tests/clock_gating compares the gated units with ungated copies on every
  bench run, and fails on three planted faults. The flywheel case puts a
  frame 24 samples early at W = 8, and a restart late enough that blanking
  ends at the window's opening is a [[fault]] of the sign-off configuration,
  which the bench fails. The power goal of 147 mW is in
  signoff/shaula_acq.toml.
- The tree stage gives the gated registers columns of their own, each west
  gate in place of a stage already on its path and in phase with clk_core,
  32 gate copies under each east inverter, a third spine inverter for the
  middle columns with padding buffers that the repair stage's trim resizes,
  and it splits channel nets itself. Scan chains end on the flop nearest
  their scan_out buffer. The slew stage puts repeaters beside slow data
  drivers, and a last slew stage after the hold stage does so on its wires
  and before slow far loads too.
- The plan's review findings P1 to P3 and the specification's review
  findings G1 to G5 are in doc/design_review.rst.

The development runs are in runs/gated_pass1.rst and runs/tree_trial.rst, the
release run in runs/release_1_2.rst.

## Release 1.1

Release 1.1 is release 1.0 with the faded ECO, recorded from the run of
`make signoff SIGNOFF_FLAGS=--record` at commit 1ab5431 (runs/release_1_1.rst).
The ECO adds two scan registers and 15 cells in filler space beside the
cells that they connect to, removes the tie cell that held bit 19 at 0,
routes 34 nets again (41 counting the neighbours that the router moved) and
leaves every other cell where it was (runs/eco_faded.rst; release 1.1's layout
picture, with the new cells in red boxes, is runs/layout.png as committed
before release 1.2). Its sign-off configuration passed
with the same locked limits and its [frozen] table against release 1.0.
Both sign-off runs ended SIGNOFF PASS, but the project's own rate-switch
simulation at exactly 12.000 ns misses the 6.0 ns phase on release 1.1's
netlist as on release 1.0's, so the design is not signed off and `signoff
run --release` was not run. In the same run, the own checks' insertion run
in the ECO's folder started a rebuild there and was stopped; commit 30b7be6
mends the Makefile, and the figures come from the view step of that run.

## Release 1.0

Release 1.0 is the sixth pass at commit f0e378c, the commit that its last
build and its recorded sign-off run came from; later commits change only
records and documents. Its verdict is SIGNOFF PASS, but the project's own
rate-switch simulation at exactly 12.000 ns misses the 6.0 ns phase, so the
design is not signed off and `signoff run --release` was not run.
runs/release_1_0.rst records the run, each target against its figure and the
miss.

## Rebuilding earlier releases

The RTL, model and generated cases hold the faded bit since release 1.1, so
make builds from the source what release 1.1 built as an ECO. The faded ECO's
patches, scripts and configuration stay in the history. Release 1.0 is built
by `make signoff` at commit f0e378c, and release 1.1 (release 1.0 rebuilt,
then the ECO on it) at commit 1ab5431, each in a clean clone with the locked
limits beside it. Release 1.2 is built by `make signoff` at commit c4463ee,
or at any commit up to 3bfcc97, since those change only records and
documents; later commits hold release 1.3's changes. Release 1.3 is built
by `make signoff` at commit a376f26, in a clean clone with the locked
files beside it; it runs both configurations. Release 1.4 is
built by `make signoff` at commit cb53b4e. Its first recorded attempt is
rebuilt at commit ff5d849 (every commit from cee2076 to it gives the same
layout) and its second at commit 2f60fdf (the same layout from c5f54d9 on).
The lock check of a rebuild of release 1.0 or 1.1 compares the commit's
bench with today's locked bench, which holds the faded bit and reads its
cases from tests/cases/. It therefore fails there, although that bench and
its cases are the ones that the release was signed with. The locked files
now also hold the 100 MHz grade's limits, which releases 1.0 to 1.2 predate,
so their lock check also reports that file missing. Releases 1.0 to 1.2 are
built at clk_hr 12.0 ns alone, with their own SDCs.

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the package `shaula_pkg` |
| tb/ | the self-checking top-level bench and a quiet SRAM model |
| model/ | the bit-exact reference model and the generator of tests/cases |
| tests/ | model tests (pytest), generated bench cases, the detector bench (an extra bench of the top) with its runner, the rate-mux simulation, the scan flush and scan exit, the four-state reset simulation, and the write enable copy check with the timeline probe |
| constraints/ | SDC for the modes hr, lr and shift, the flow's SDC, and grade.sdc, which sets the high-rate period from HR_PERIOD |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | SRAM view preparation, floorplan check, clock insertion, clock spine report, view check, latency figures, layout picture, worst paths, power breakdown, NCO table generator |
| signoff/ | the sign-off configurations of both speed grades, their locked limits and the pending list |
| designs/ | the 100 MHz grade's design file (design.json with clk_hr at 10.0 ns) |
| doc/ | specification, interface, design review, integration notes, the plan of release 1.1's ECO |
| runs/ | run records, the layout picture and report excerpts |

## Tools

The project needs the `signoff` command installed on the machine, which is the
project's sign-off, together with OpenROAD, ORFS (at `$FLOW_HOME`), Yosys with
`read_slang`, KLayout, Verilator, Icarus Verilog, the sky130A PDK at
`$PDK_ROOT`, GNU patch and Python 3 with numpy and pytest. Only SIGNOFF PASS from a full
`signoff run` signs the design off.

The design is one flat level, so no script for flat timing across levels is
needed: `signoff` times the whole block in one netlist.

## Running

The test command is `bash .ci/run`. It runs the model tests, `signoff run
signoff/shaula_acq.toml --only lock,design,bench,coverage,mutants`, `signoff
run signoff/shaula_acq_100mhz.toml --only lock,design,bench`, the correlator
sums test with its planted fault (tests/correlator), the peak detector's
replace test with its planted faults (tests/peak_replace), the detector
bench with its two planted faults, the previous detection rule and a window
write lost on a packet's last beat (tests/detector), the write enable
copy check (tests/write_copies), the clock-gating check against ungated
copies with its planted faults (tests/clock_gating), the flow through global
placement with its constraint checks in every mode, `signoff run --early` of
both configurations on the placed database, and the floorplan and scan check.

| command | result |
|---|---|
| `make synth` | build/shaula_acq/synth.v |
| `make floorplan` | 2_1_floorplan.odb, 2_2_power.odb, 2_floorplan.odb (scan flops swapped) |
| `make place` | 3_1_global_place.odb (write copies and rate mux fixed through global placement), 3_place.odb (chains stitched in bands, planned routes into the edge channels) |
| `make cts` | 4_1_tree.odb (designed tree, mux cells sized), 4_2_setup.odb, 4_3_hold.odb (hold in hr), 4_cts.odb (hold in lr) |
| `make route` | 5_1_global_route.odb (repair on the global routes at ss), 5_2_route.odb |
| `make final` | 5_3_1_setup.odb (slew and setup at ss), 5_3_2_hold.odb (hold at ff in hr, antennas), 5_3_eco.odb (hold in lr), 5_3_4_opens.odb (nets left without wires), 5_3_5_slew.odb (slew at ss after the last diodes: tree nets into both edge channels split, repeaters into far output ports and SRAM pin buffers), 5_3_6_hold.odb (hold at ff again), 5_3_7_slew.odb (slew at ss on the hold stage's wires: repeaters beside slow drivers and before slow far loads), 5_3_8_skew.odb (skew at ss: the earliest column's inverters a drive step down), final.odb, final.def, final.v, final.gds |
| `make report-grt-antennas` | the antenna count on the global routes of 5_1_global_route.odb, without writing anything |
| `make eco-check` | the ECO's own timing at ss and ff on 5_3_eco.odb |
| `make layout-picture` | build/shaula_acq/layout.png, drawn from the final GDS and copied to runs/layout.png |
| `make views-handoff` | build/shaula_acq/handoff: GDS, LEF, netlist, Liberty and SPEF for ss, tt and ff, SDF, and the SDC of hr, lr and shift at each speed grade, then scripts/check_views.py |
| `make clock-insertion INSERTION_DB=...` | insertion and skew in hr and lr at every corner (`INSERTION_IDEAL_PIN=1` from an ideal edge at the pins) |
| `make spine-report` | the clock spine's nets at ss on a routed layout (`SPINE_DB`, `SPINE_SPEF`, `SPINE_SDC`, by default the final layout's hand-off SPEF and lr SDC): register arrivals below each spine load and every spine pin's slew, a report that judges nothing (scripts/spine_report.tcl) |
| `make tree-trial TRIAL_PLACE=...` | build/shaula_acq/tree_trial: stand-in clock gates on a placement of the ungated RTL, the tree stage and its trim, then insertion and skew at ss in hr and lr (runs/tree_trial.rst) |
| `make power-breakdown` | build/shaula_acq/power: a gate-level run of the workload on the final netlist with its SAIF, then the power of every instance at tt_025C_1v80 by unit and by kind (scripts/power_breakdown.py; `POWER_DB`, `POWER_SPEF` and `POWER_DIR` measure another layout, `POWER_REFERENCE=<mW>` fails on a total more than 1% away) |
| `make signoff` | everything above, then `signoff run` of both configurations one after the other, with `make own-checks` and `make rtl-checks` beside them (log build/shaula_acq/logs/checks.log), then the latency figures from the sign-off benches; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | the project's own checks on the final layout: clock insertion and skew, the rate-switch runs at both grades, the scan flush, entry and exit, the reset X runs and the final pipelines |
| `make rtl-checks` | the write enable copy check, the timeline probe, the clock-gating check with its faults, the correlator test, the peak detector's replace test, the detector bench with its planted faults (tests/detector) and the comparison with the live gate held open |
| `make endpoint-table ENDPOINT_DB=...` | failing setup endpoints at ss in hr, lr and shift by start and end unit, with their depth, and the worst paths into the clock gates' enables (`HR_PERIOD` picks the grade, `ENDPOINT_TREE=1` propagated clocks) |
| `make release-comparison` | the RTL against the same RTL with its live clock gate held open at every port, on preambles before, inside and after the window and on threshold packets across the restart (tests/release_comparison; `RELEASE_FAULT=window_first_position` plants a fault that must fail it) |
| `make peak-replace` | the peak detector's replace test against the specification's rule on forced operands at the extremes, at ties and at random, with its four planted faults (tests/peak_replace) |
| `python3 model/generate_cases.py` | regenerates tests/cases |

Each stage depends on content stamps of its sources, so a checkout that only
changes file dates redoes nothing.

The two sign-off runs of `make signoff` run one after the other, each on
NUM_CORES threads. Side by side on a 47 GB machine, the kernel's OOM killer
ended one of them in both recorded attempts of release 1.3 (15.5 and 16.1 GB
resident), the second time with nothing else running. One run alone on 14
threads peaked at about 16 GB in its main process and 35 GB for the whole
machine with the project's own checks beside it (attempt 2's 83.33 MHz
configuration run again), so nothing large should run beside that step.
