include = "signoff/shaula_acq.limits.toml"
name = "shaula_acq-faded"
# the ECO's copy of the RTL, bench and model, written by scripts/eco_source.py
design = "build/shaula_acq/eco_faded/src/design.json"

# the ECO's layout, and the patched RTL synthesized for the equivalence check
[files]
synth = "build/shaula_acq/eco_faded/synth.v"
odb = "build/shaula_acq/eco_faded/final.odb"
gds = "build/shaula_acq/eco_faded/final.gds"

# release 1.0's final database
[frozen]
start = "build/shaula_acq/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_flywheel.tag_faded$_DFFE_PP_", "u_east.m_axis_tuser\\[19\\]$_SDFF_PN0_", "_160811__1"]
reason = "the two new registers join the clock tree's leaves as sinks, and the tie cell that held m_axis_tuser[19] at 0 is removed. The 34 filler cells removed to make room for the 17 new cells are not named: the check does not count filler cells, and names that match no change fail it (runs/eco_faded.rst lists them)"

# the ECO's own targets
# The 17 new cells of the plan and the tie cell removed (the check counts no filler cells), no
# released cell moved or resized, the 34 nets that the ECO connects and at most 11 neighbours that
# the router moves, and release 1.0's setup (+0.123 ns) and hold (+0.054 ns) less 20 ps.
[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45

[[goal]]
figure = "setup_slack_ns"
min = 0.103

[[goal]]
figure = "hold_slack_ns"
min = 0.034

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]
# run-time copy with an antenna gate area on every input pin, written by scripts/prepare_views.py
lef = "build/shaula_acq/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "hr"
sdc = ["constraints/hr.sdc"]

[[mode]]
name = "lr"
sdc = ["constraints/lr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL and the synthesized netlist carry the scan ports unconnected"

[power]
workload = "test=workload"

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
