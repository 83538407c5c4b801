source constraints/grade.sdc

# pin clocks
create_clock -name clk_hr -period $hr_period [get_ports clk_hr]
create_clock -name clk_lr -period 25.0 [get_ports clk_lr]

# mux held on clk_hr
# The idle low-rate gate is held rather than rate_low, because case analysis stops at the
# synchronizers and latches, so a held rate_low would leave the mux live.
set_case_analysis 1 [get_pins {u_rate_mux.u_gate_lr.u_cell/Y u_rate_mux.u_core_gate_lr.u_cell/Y}]
# Functional mode, so the scan mux passes the rate clock and every scan flop takes its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set rate_clock clk_hr
source constraints/common.sdc

# sample, estimate and scan ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $hr_input_max [get_ports {s_axis_* scan_en scan_in[*]}]
set_input_delay {*}$outside -min 1.0 [get_ports {s_axis_* scan_en scan_in[*]}]
set_output_delay {*}$outside -max $hr_output_max [get_ports {m_axis_* est_* scan_out[*]}]
set_output_delay {*}$outside -min -0.8 [get_ports {m_axis_* est_* scan_out[*]}]

# core reset
set_input_delay 0.0 -clock $core_clock [get_ports rst_n]
# rst_n is asynchronous in functional modes and meets clk_acq only at its synchronizer, so its
# path is bounded to one high-rate period.
set_max_delay $hr_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset pin has no hold relation to clk_acq.
set_false_path -hold -from [get_ports rst_n]

# stop warning from the idle side
# The low-rate side stays closed in this mode, so its stop warning does not change while clk_acq
# runs. The path is bounded to one high-rate period.
set_max_delay $hr_period -ignore_clock_latency -from [get_pins u_rate_mux.warning_lr*/CLK] -to [get_clocks $core_clock]
# The warning comes from the other pin clock, which is asynchronous to clk_acq here.
set_false_path -hold -from [get_pins u_rate_mux.warning_lr*/CLK] -to [get_clocks $core_clock]
