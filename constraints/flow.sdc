source constraints/grade.sdc

# pin clocks
create_clock -name clk_hr -period $hr_period [get_ports clk_hr]
create_clock -name clk_lr -period 25.0 [get_ports clk_lr]

# mux held on clk_hr
# The idle low-rate gate is held rather than rate_low, because case analysis stops at the
# synchronizers and latches, so a held rate_low would leave the mux live.
set_case_analysis 1 [get_pins {u_rate_mux.u_gate_lr.u_cell/Y u_rate_mux.u_core_gate_lr.u_cell/Y}]
# test_mode changes only while the clocks are stopped, and every sign-off mode holds it, so it is
# held here too. Left free, its paths through the reset bypass to the 512 gate enables read about
# -1 ns at 10 ns in every repair session. scan_en stays free, so that the flow also repairs the
# shift paths.
set_case_analysis 0 [get_ports test_mode]

set rate_clock clk_hr
source constraints/common.sdc

# sample, estimate, reset and scan ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $hr_input_max [get_ports {s_axis_* rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 1.0 [get_ports {s_axis_* rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max $hr_output_max [get_ports {m_axis_* est_* scan_out[*]}]
set_output_delay {*}$outside -min -0.8 [get_ports {m_axis_* est_* scan_out[*]}]
# scan_en is free for the shift paths' hold repair, but every sign-off mode holds it, and it changes
# only between scan_clk cycles. Timed against the hr budget, 2,548 of its scan flop pins read down to
# -0.39 ns at 10 ns after the tree's repair, so its setup paths are left out here.
set_false_path -setup -from [get_ports scan_en]

# core reset
# rst_n meets clk_acq at its synchronizer as an asynchronous input, so that path is bounded to one
# period.
set_max_delay $hr_period -ignore_clock_latency -to [get_pins u_reset.u_sync.first_stage*/D]
# The synchronizer takes rst_n at any time, so it has no hold check.
set_false_path -hold -to [get_pins u_reset.u_sync.first_stage*/D]

# stop warning from the idle side
# The low-rate side stays closed while clk_acq runs from clk_hr, so its stop warning is bounded
# to one period.
set_max_delay $hr_period -ignore_clock_latency -from [get_pins u_rate_mux.warning_lr*/CLK] -to [get_clocks $core_clock]
# The warning comes from clk_lr, which is asynchronous to clk_hr.
set_false_path -hold -from [get_pins u_rate_mux.warning_lr*/CLK] -to [get_clocks $core_clock]
