include = "signoff/shaula_acq.limits.toml"
design = "design.json"

[files]
synth = "build/shaula_acq/synth.v"
odb = "build/shaula_acq/final.odb"
gds = "build/shaula_acq/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]
# run-time copy with an antenna gate area on every input pin, written by scripts/prepare_views.py
lef = "build/shaula_acq/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "hr"
sdc = ["constraints/hr.sdc"]
vars = { HR_PERIOD = "12.0" }

[[mode]]
name = "lr"
sdc = ["constraints/lr.sdc"]
vars = { HR_PERIOD = "12.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { HR_PERIOD = "12.0" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL and the synthesized netlist carry the scan ports unconnected"

[power]
workload = "test=workload"

# the peak detector's cases, where one preamble gives at most one detection, at its end, a core reset in a search, and
# configuration packets whose last beat writes the window
[[extra_bench]]
top = "shaula_acq_detector_tb"
files = ["tests/detector/detector_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_preamble", "+test=early_burst", "+test=fewer_kept", "+test=late_peak", "+test=reset_in_search",
            "+test=window_packets"]

# a live detector restart so late that its blanking ends at the window's opening
[[fault]]
patch = "tests/faults/live_blanking_at_window.patch"
fails = "bench:run/test=flywheel"

# a live-path stage whose latency DETECT_OFFSET does not count, so the capture is read one word late
[[fault]]
patch = "tests/faults/live_stage_offset_literal.patch"
fails = "bench:run/test=workload"

# release 1.2's power recovery: 20% below release 1.1's 183.67 mW on the same workload
[[goal]]
figure = "power_mw"
max = 147.0

[[timing.macro_pin]]
name = ["u_capture.u_bank*.u_macro/addr0[*]", "u_capture.u_bank*.u_macro/addr1[*]", "u_capture.u_bank*.u_macro/wmask0[*]",
        "u_delay.u_bank*.u_macro/addr0[*]", "u_delay.u_bank*.u_macro/addr1[*]", "u_delay.u_bank*.u_macro/wmask0[*]"]
reason = "the SRAM's Liberty limits slew on its address and mask pins to 0.04 ns, which no cell meets; the SDC holds them to the 0.5 ns that the SRAM sets on its other inputs"

[[crossing]]
scheme = "synchroniser"
from = ["rate_low", "clk_rst_n"]
reason = "asynchronous pins of the rate mux, taken by its request synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.hr_request", "u_rate_mux.hr_acknowledge"]
reason = "the four-phase handshake between the clk_hr and clk_lr sides of the rate mux"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["hr", "lr"]
reason = "the core reset pin, asynchronous, taken by the reset synchronizer on clk_acq"

[[crossing]]
scheme = "static"
from = ["u_rate_mux.warning_lr"]
modes = ["hr"]
reason = "the low-rate side's stop warning is held low while clk_acq runs from clk_hr; it can rise only after a switch has closed the high-rate gate and stopped clk_acq"

[[crossing]]
scheme = "static"
from = ["u_rate_mux.warning_hr"]
modes = ["lr"]
reason = "the high-rate side's stop warning is held low while clk_acq runs from clk_lr; it can rise only after a switch has closed the low-rate gate and stopped clk_acq"

[[allow]]
what = "latch"
names = ["u_rate_mux.u_latch_hr.u_cell", "u_rate_mux.u_latch_lr.u_cell", "u_rate_mux.u_core_latch_hr.u_cell", "u_rate_mux.u_core_latch_lr.u_cell"]
reason = "the rate mux's gate latches, open while their clock is low, so that each gate and the core clock change only in a low phase"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[20]", "m_axis_tuser[21]", "m_axis_tuser[22]", "m_axis_tuser[23]"]
reason = "bits 23 to 20 of the frame tag are reserved and read zero (interface, sample output)"
