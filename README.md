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

The design is **not signed off**. The whole back end has run twice. In the
second pass the full `signoff run` on the final layout passed 25 checks, among
them DRC, LVS, clocks, routing, IR drop, gate simulation and crossings, and
found rtl, antenna, slack and electrical misses
(runs/reports/signoff_record_run.txt, the run that wrote runs/signoff.csv).
Every miss stands in signoff/pending with its figure. A second full run on the
same layout, with the antenna, slack and electrical rows in place, passed 26
checks (record among them), read those three as open, and ended SIGNOFF FAIL on
rtl alone, whose row was added after it (runs/reports/signoff_pending_run.txt).
A third full run with every row in place ended SIGNOFF OPEN: 26 checks passed,
and rtl, antenna, slack and electrical are open
(runs/reports/signoff_open_run.txt).

## Targets and measured results

Figures come from the second full pass, on the RTL frozen at commit bb06eab
and the flow of commit 40bf6f3, unless the row says otherwise. "ss" is
ss_100C_1v60, "tt" tt_025C_1v80 and "ff" ff_n40C_1v95. "The record run" is the
full `signoff run` with `--record` that `make signoff SIGNOFF_FLAGS=--record`
started on the final layout.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1.0 sample per cycle or more | 1.0 | bench `+test=workload`, the record run |
| sample latency, hr and lr | at most 2,056 cycles, equal in both modes | 2,056 in hr and in lr, spread 0 | the record run, scripts/latency_figures.py |
| bench | every run passes | 12 of 12 on RTL, 24 of 24 on the synthesized and final netlists | the record run |
| coverage | 90% of lines and branches | 98.9% of lines, 99.0% of branches | the record run |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (survivors below) | the record run |
| size | 38,000 cells planned (check allows 114,000) | 92,784 logic cells at LANES 3 | the record run, runs/synthesis_lanes.rst |
| outline | 1.5:1, 45% starting utilization | die 2,834.98 x 1,898.56 um, core 2,814.74 x 1,876.80 um, 51.4% utilization at the end | the record run |
| narrowest clk_acq pulse | 6.0 ns or more | 6.030 ns high, 6.003 ns low at ss; 6.018 and 6.015 ns at ff | tests/clock_mux on the final netlist with SDF (`make signoff`) |
| rate switch settle | within 8 clk_lr cycles | 7.04 clk_lr cycles from the rate_low pin at ss, 7.01 at ff | tests/clock_mux on the final netlist with SDF |
| clock insertion from clk_hr and clk_lr | 3.5 ns at every corner | ss 4.303 ns (hr), 4.344 ns (lr): missed; tt 2.462 and 2.486 ns, ff 1.664 and 1.681 ns | scripts/clock_insertion.tcl on final.odb, wires extracted with the kit's rules |
| clock skew | 0.6 ns | ss 0.887 ns: missed; tt 0.548 ns, ff 0.368 ns | scripts/clock_insertion.tcl on final.odb |
| sign-off clock checks | tree, clock-pin slew at tt 150 ps, port-register skew | pass: slew 115 ps at worst, port skew 0.648 ns within each mode's bound | the record run |
| scan chains | eight, balanced, shift through | 8 chains and 13,885 scan flops, every chain passes | tests/scan_flush on the final netlist |
| no control output unknown after reset | none | none in hr and lr | tests/reset_x on the final netlist |
| setup and hold, all modes and corners | no negative slack | setup +0.481 ns at worst; hold -0.031 ns at ff in lr on one endpoint (pending) | the record run |
| slew and capacitance | Liberty and SDC limits | 104 pins over 0.5 ns at ss (worst 0.683 ns), one SRAM output at 28.16 fF against 27.56 fF (pending) | the record run |
| routing | no router violation | 0 after detailed routing and after the ECO | flow/detail_route.tcl, flow/eco_hold.tcl, runs/eco_routed.rst |
| static IR drop | 3% per rail | 0.05% (static, 180.5 mW at tt with the workload's activity) | the record run |
| DRC, LVS, antennas | clean | DRC and LVS pass; 4 nets into SRAM inputs over the antenna ratio (pending) | the record run |
| register equivalence with the RTL | every register | 613 of 14,154 registers' next states differ, all in the search controller (pending) | the second full run, runs/rtl_names.rst |

The size is 2.4 times the planned 38,000 cells at the smallest accepted lane
count. runs/synthesis_lanes.rst gives the sweep and the cause.

## Misses and weaknesses

- Clock insertion at ss is 4.30 ns in hr and 4.34 ns in lr against 3.5 ns, and
  skew at ss is 0.89 ns against 0.6 ns (the trial limit of 3.3 ns was missed
  too). The mux takes about 1.0 ns, and six inverter stages carry 0.2 to 0.5 pF
  each across the 2.8 mm die (runs/clock_tree.rst, runs/clock_tree_leaves.rst).
  The inverters that give the mux synchronizers a tree add 0.19 ns. The far
  sinks have not been pulled in from the east edge. Before commit 40bf6f3 the
  script read no wires on a routed database and under-read insertion by about
  1.6 ns; its earlier routed figures are void.
- Hold at ff in lr misses by 0.031 ns from u_rate_mux.warning_lr to
  clock_resumed. The flow times the mux in hr only, where this path is bounded
  by set_max_delay without a hold check, so no stage repairs it.
- 104 pins are over the 0.5 ns slew limit at ss (SRAM data inputs, antenna
  diodes on long nets and the inputs of 15 clock-tree inverters, which the
  repair leaves alone), and u_delay.u_bank0 dout1[17] drives 28.16 fF against
  27.56 fF.
- Four nets into SRAM inputs (u_delay.u_bank0 csb0, u_capture.u_bank0
  addr1[5], addr1[6] and addr1[8]) break the met4 side-area ratio (worst
  17,481 against 9,755) after three rounds of diodes.
- The rtl check pairs nearly every register with the RTL since arrays are
  mapped to flops as they are read (runs/rtl_names.rst), but 637 registers of
  the search controller still differ, downstream of rate_step, whose equal
  sign bits synthesis merges into one flop. Listing rate_step as retimed took the
  count from 637 to 613 of 14,154. The rest is not diagnosed; equiv (final
  against synthesized netlist) and the bench on both netlists pass.
- The tree's nets are held dont_touch by the pattern clock_*, which in the
  setup and hold stages before routing also holds the register output
  clock_resumed. The routed ECO matches clock_*_net_* and repairs it.
- clk_core's narrowest high pulse is 5.945 ns at ss and 5.955 ns at ff in the
  200-switch simulation of the final netlist with SDF, against 6.0 ns: the
  NAND3 of the core clock falls slower than it rises. clk_acq stays at 6.003
  ns or more. The test fails and stays in.
- Mutant survivors: the constant in the high-rate reset hold (rate_clock_mux
  line 77), the low-rate reset synchronizer's first stage stuck at 1, one bit
  of the frequency estimator's product step, the search controller's idle
  state stuck (search_control line 173) and the high-rate request's
  acknowledge term stuck (rate_clock_mux line 158).
- tests/reset_x passes with resets shorter than the specification's lengths,
  because it models no metastability, and does not judge scan_out in function
  mode.
- The design is 2.4 times its planned size.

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
| doc/ | specification, interface, design review |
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
| `make cts` | 4_1_tree.odb (designed tree), 4_2_setup.odb, 4_cts.odb (hold) |
| `make route` | 5_1_global_route.odb (repair on the global routes at ss), 5_2_route.odb |
| `make final` | 5_3_1_setup.odb (slew and setup at ss), 5_3_eco.odb (hold at ff, antennas), final.odb, final.def, final.v, final.gds |
| `make eco-check` | the ECO's own timing at ss and ff on 5_3_eco.odb |
| `make layout-picture` | build/shaula_acq/layout.png, drawn from the final GDS and copied to runs/layout.png |
| `make views-handoff` | build/shaula_acq/handoff: GDS, LEF, netlist, Liberty and SPEF for ss, tt and ff, SDF, and the SDC of hr, lr and shift |
| `make clock-insertion INSERTION_DB=...` | insertion and skew in hr and lr at every corner |
| `make signoff` | everything above, then `signoff run` and the project's own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `python3 model/generate_cases.py` | regenerates tests/cases |

Each stage depends on content stamps of its sources, so a checkout that only
changes file dates redoes nothing.
