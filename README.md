# Shaula-ACQ

Shaula-ACQ is the burst acquisition engine of a ground-station coherent
laser-communication modem. It takes one dual-polarization sample per clock from
the coherent front end on its west edge, finds each burst's preamble, estimates
the Doppler rate and the 2x2 polarization matrix, and passes the stream to the
demodulator on its east edge after a fixed delay of 2,056 cycles, with a frame
tag on each frame's first post-preamble sample. It is one flat sky130hd block
with six `sky130_sram_2kbyte_1rw1r_32x512_8` macros, closed in the modes hr
(clk_hr, 12.0 ns), lr (clk_lr, 25.0 ns) and shift (scan_clk, 40 ns) on one
layout.

![layout](runs/layout.png)

The design is **not signed off**. The fourth pass was built with `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout into an empty build
folder (runs/runs.rst gives its restarts), on the layout of commit e6ff768.
make stopped at `views-handoff`, whose view check failed on the models' clock
insertion, so `signoff run --record` and the project's own checks were
started by hand with the signoff target's commands. That run ended SIGNOFF
FAIL, with 26 checks passed and rtl (its random runs) and electrical (slew)
failed (runs/reports/signoff_pass4.txt). A slew ECO stage after the last
antenna diodes (flow/eco_slew.tcl, commit 39accd5) was then run on the same
routed database, outside make at 4 threads and copied into the build folder,
and make built the final layout, GDS and views from it. The second full
`signoff run --record` on that layout (commit 5d5a251) ended SIGNOFF OPEN, with 26 checks passed and rtl and electrical open on the pending list
(runs/reports/signoff_pass4_eco.txt, runs/signoff.csv). The lock check reads
N/A in both, because the clean clone has no locked copy beside it; CI
compares the lock on every stop. The clock targets are met on the routed
layout, and the netlist switch simulation with SDF misses the 6.0 ns pulse
width at ss by 18 ps. No release has been made.

## Targets and measured results

"ss" is ss_100C_1v60, "tt" tt_025C_1v80 and "ff" ff_n40C_1v95. "Pass 4" is
the fourth pass's final layout with the slew ECO (commit 5d5a251, RTL
unchanged since ad4715f): its sign-off run with `--record` and the project's
own checks. Figures marked "before the ECO" come from the first sign-off run
on the layout of commit e6ff768.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1.0 sample per cycle or more | 1.0 | bench `+test=workload`, pass 4 |
| sample latency, hr and lr | at most 2,056 cycles, equal in both modes | 2,056 in hr and in lr, spread 0, on the RTL; 2,056 in all 48 gate-level runs on the final netlist (no delays) | pass 4, scripts/latency_figures.py and sign-off gatesim |
| bench | every run passes | 17 of 17 | pass 4 |
| coverage | 90% of lines and branches | passed (3 of 3 items) | pass 4 |
| mutants | 85% of all, 70% of control | 29 of 30, 18 of 20 control; survivors below | pass 4 |
| size | 38,000 cells planned | 95,021 cells at LANES 3 | pass 4 synthesis, runs/synthesis_lanes.rst |
| outline | frozen die 5,382,400 um2 at most | die 2,834.98 x 1,898.56 um, core 2,814.74 x 1,876.80 um | scripts/check_floorplan.py; sign-off size |
| clock insertion from clk_hr and clk_lr | 3.5 ns at every corner | ss 3.115 ns (hr), 3.154 ns (lr); tt 1.754, 1.781 ns; ff 1.195, 1.213 ns | scripts/clock_insertion.tcl on pass 4's final.odb, wires extracted with the kit's rules |
| clock skew | 0.6 ns | ss 0.551 ns, tt 0.261 ns, ff 0.184 ns (hr and lr alike) | the same |
| narrowest clk_acq and clk_core pulse | 6.0 ns or more | ff: 6.009 ns high, 6.024 ns low (clk_acq), 6.001 and 6.032 ns (clk_core); ss: 5.982 ns high (clk_acq) and 5.991 ns low (clk_core), missed | tests/clock_mux on pass 4's routed netlist with SDF |
| rate switch settle | within 8 clk_lr cycles | 7.01 clk_lr cycles at ss, 7.00 at ff, from the rate_low pin | the same (runs/netlist_results.rst) |
| setup and hold, all modes | no negative slack | setup +0.078 ns at ss, hold +0.054 ns at ff, in hr, lr and shift (before the ECO +0.076 and +0.054 ns) | sign-off slack, pass 4 (runs/reports/worst_paths_pass4.txt, before the ECO) |
| routing, antennas, parasitics | clean, every net | routing 6 of 6, antenna and parasitics pass | pass 4 |
| slew and capacitance | Liberty and SDC limits | capacitance met; slew missed at ss: 87 pins (worst 0.626 ns, antenna diodes); tt and ff met. Before the ECO 127 pins at ss (worst 0.838 ns) and 5 at tt | pass 4 |
| clocks | built tree, sharp edges, port registers near the mean | 15 of 15 | pass 4 |
| static IR drop, DRC, LVS | 3% per rail, clean | IR passes; DRC and LVS pass | pass 4 |
| register equivalence with the RTL | every register | ports, outputs, clocks, resets, macros and the next states of 13,334 of 14,171 registers proved; the random runs find 306 differences, all at cycle 0 (listed) | pass 4 |
| scan chains, reset_x | pass | 8 chains flush; no unknown control output in hr and lr | tests/scan_flush, tests/reset_x on pass 4's final netlist |
| hand-off views | every view matches the layout | 6 failures: the models' maximum clock tree path is 0.947 to 0.950 of the insertion script's figure, below the 0.95 the check accepts | scripts/check_views.py, pass 4 |

The size is 2.5 times the planned 38,000 cells at the smallest accepted lane
count. runs/synthesis_lanes.rst gives the sweep and the cause.

## Misses and weaknesses

- Slew at ss: 87 pins over the 0.5 ns limit, worst 0.626 ns, all on long
  nets that the hold ECO's antenna rounds loaded with diodes after the last
  repair, most of them the 11 diodes of the net into sram_pin_buffer_110.
  flow/eco_slew.tcl repaired 40 of the first run's 127 pins (the worst a
  gate on the test_mode fanout that repair had cloned three times, 0.838 ns)
  and all five at tt; the repair leaves the diode nets alone, and the SRAM pin
  buffers' short nets are dont_touch. A diode's load on those nets, or the
  pin buffers' placement, is the next thing to change.
- rtl: every register's next state, clock and reset is proved or matched
  except 837 compare points, which rest on 64 random runs, and those runs
  find 306 differences, all in cycle 0 and in the search lanes' correlation
  sums (xp_im first). Those sums take the listed retimed lookups
  (p_re_negative_4, p_same_4), which synthesis maps to ROM output flops whose
  start state cannot match the RTL's. That is the suspected cause, not shown
  by a minimal case; the row stays open rather than a tool row. The
  registers that the second pass's state-machine recoding had left
  unmatched (613) are all proved now.
- The narrowest pulses in the routed netlist simulation at ss are 5.982 ns
  (clk_acq high) and 5.991 ns (clk_core low), 18 and 9 ps short, so the two
  NAND3 stages' rise and fall delays differ by that much. A 12.0 ns clock at
  50% leaves no margin (design review C5 and D1). The pin's choice of NAND3
  input, which changes the rise and fall balance, is not yet tried; it is an
  RTL change.
- The hand-off Liberty models' maximum clock tree path is 5.2% below the
  insertion script's figure without derate (2.814 ns against 2.968 ns at ss),
  where it was 2.6% on earlier passes. The cause is not settled, so
  doc/integration.rst tells the chip to balance against the script's table.
- The flow's sessions read their SDC before any parasitics, so the port
  budgets' reference pin is picked from arrivals without wires. At global
  route it sat 0.6 ns late, which showed 1,702 false setup misses on the
  input paths and made repair clone gates on the test_mode fanout (the worst
  slew pin above). Sign-off picks its own reference on the extracted layout.
- Sign-off's lock check was N/A in the recorded run (no locked copy beside the
  clean clone).
- Mutant survivors, each with no test that stays inside the specification:
  the frequency estimator's product_step bit 1 (the mutant visits the same
  eight products in another order, and the sums are read only after the
  eighth), search_control's idle state stuck at 1 (it changes only a start
  that arrives while a search runs, which the accept windows rule out), and
  rate_clock_mux line 161's acknowledge term stuck at 1 (after a clk_rst_n
  pulse seen on one edge only, the mutant restarts clk_acq at another edge,
  which the specification leaves free while it holds every stated property).
- Design review findings D10 and D11 (the state at power-up and after scan
  exit, the configuration packet lost at every stop) are not covered.
- tests/reset_x models each synchronizer as taking a change one edge early or
  late, which stands in for metastability pessimistically.
- The design is 2.5 times its planned size.

## Release 1.0

Not made. The release run is the fourth pass's sign-off above, and its
verdict is not SIGNOFF PASS, so `signoff run --release` was not run.
runs/release_1_0.rst records the run, each target against its figure and what
stays open.

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the package `shaula_pkg` |
| tb/ | the self-checking top-level bench and a quiet SRAM model |
| model/ | the bit-exact reference model and the generator of tests/cases |
| tests/ | model tests (pytest), generated bench cases, the rate-mux simulation, the scan flush and the four-state reset simulation |
| constraints/ | SDC for the modes hr, lr and shift, and the flow's SDC |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | SRAM view preparation, floorplan check, clock insertion, view check, latency figures, layout picture, NCO table generator |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run records, the layout picture and report excerpts |

## Tools

The project needs the `signoff` command installed on the machine, which is the
project's sign-off, together with OpenROAD, ORFS (at `$FLOW_HOME`), Yosys with
`read_slang`, KLayout, Verilator, Icarus Verilog, the sky130A PDK at
`$PDK_ROOT` and Python 3 with numpy and pytest. Only SIGNOFF PASS from a full
`signoff run` signs the design off.

The design is one flat level, so no script for flat timing across levels is
needed: `signoff` times the whole block in one netlist.

## Running

The test command is `bash .ci/run`. It runs the model tests, `signoff run
signoff/shaula_acq.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with its constraint checks in every mode, `signoff run
--early` on the placed database, and the floorplan and scan check.

| command | result |
|---|---|
| `make synth` | build/shaula_acq/synth.v |
| `make floorplan` | 2_1_floorplan.odb, 2_2_power.odb, 2_floorplan.odb (scan flops swapped) |
| `make place` | 3_1_global_place.odb, 3_place.odb (chains stitched by placement) |
| `make cts` | 4_1_tree.odb (designed tree), 4_2_setup.odb, 4_3_hold.odb (hold in hr), 4_cts.odb (hold in lr) |
| `make route` | 5_1_global_route.odb (repair on the global routes at ss), 5_2_route.odb |
| `make final` | 5_3_1_setup.odb (slew and setup at ss), 5_3_2_hold.odb (hold at ff in hr, antennas), 5_3_eco.odb (hold in lr), 5_3_4_opens.odb (nets left without wires), 5_3_5_slew.odb (slew at ss after the last diodes), final.odb, final.def, final.v, final.gds |
| `make eco-check` | the ECO's own timing at ss and ff on 5_3_eco.odb |
| `make layout-picture` | build/shaula_acq/layout.png, drawn from the final GDS and copied to runs/layout.png |
| `make views-handoff` | build/shaula_acq/handoff: GDS, LEF, netlist, Liberty and SPEF for ss, tt and ff, SDF, and the SDC of hr, lr and shift |
| `make clock-insertion INSERTION_DB=...` | insertion and skew in hr and lr at every corner |
| `make signoff` | everything above, then `signoff run` and the project's own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `python3 model/generate_cases.py` | regenerates tests/cases |

Each stage depends on content stamps of its sources, so a checkout that only
changes file dates redoes nothing.
