# shaula_acq_100mhz: the specification's limits for the 100 MHz speed grade of the one flat level:
# clk_hr at 100 MHz (10.0 ns) in every mode, with the hr budgets, the crossing bound and the SRAM power
# that follow from it; everything else as the 83.33 MHz grade

kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

# the asynchronous inputs and the rate mux's crossings reach their synchronizers within one high-rate period
[timing]
max_delay_ns = 10.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
# 6 mW per macro at 83.33 MHz, scaled with the clock to 100 MHz
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.2

# corners: setup at ss 1.60 V 100 C, hold at ss and ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# clocks by mode: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_hr"]
modes = ["hr", "lr", "shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_lr"]
modes = ["hr", "lr", "shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_acq"]
modes = ["hr"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_acq"]
modes = ["lr"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_acq"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets by mode: inputs 45% of the selected period (at least 1.0 ns min),
# outputs 40% with 0.8 ns of external hold
[[timing.port]]
name = ["s_axis_*"]
modes = ["hr"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["s_axis_*"]
modes = ["lr"]
input_ns = [1.0, 11.25]

[[timing.port]]
name = ["m_axis_*", "est_*"]
modes = ["hr"]
output_ns = [-0.8, 4.0]

[[timing.port]]
name = ["m_axis_*", "est_*"]
modes = ["lr"]
output_ns = [-0.8, 10.0]

[[timing.port]]
name = ["*"]
modes = ["hr"]
input_ns = [1.0, 4.5]
output_ns = [-0.8, 4.0]

[[timing.port]]
name = ["*"]
modes = ["lr"]
input_ns = [1.0, 11.25]
output_ns = [-0.8, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 18.0]
output_ns = [-0.8, 16.0]

# drivers and loads
[[timing.port]]
name = ["clk_hr", "clk_lr", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# throughput: one sample per clock, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# latency: at most 2,056 cycles, identical in both modes
[[goal]]
figure = "bench_max_latency_cycles"
max = 2056

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# the 83.33 MHz grade's outline: die 2,834.98 x 1,898.56 um
[[goal]]
figure = "die_area_um2"
max = 5382400
