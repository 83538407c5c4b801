source constraints/grade.sdc

# pin clocks
create_clock -name clk_hr -period $hr_period [get_ports clk_hr]
create_clock -name clk_lr -period 25.0 [get_ports clk_lr]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# scan shift
# test_mode makes the scan mux pass scan_clk and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# scan_en holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

set rate_clock scan_clk
source constraints/common.sdc

# sample, estimate, reset and scan ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max 18.0 [get_ports {s_axis_* rst_n scan_in[*]}]
set_input_delay {*}$outside -min 1.0 [get_ports {s_axis_* rst_n scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {m_axis_* est_* scan_out[*]}]
set_output_delay {*}$outside -min -0.8 [get_ports {m_axis_* est_* scan_out[*]}]

# stop warnings
# Both rate sides are idle in shift, so their stop warnings do not change while scan_clk runs.
# The paths are bounded to one high-rate period.
set_max_delay $hr_period -ignore_clock_latency -from [get_pins {u_rate_mux.warning_hr*/CLK u_rate_mux.warning_lr*/CLK}] -to [get_clocks $core_clock]
# The warnings come from the pin clocks, which are asynchronous to scan_clk.
set_false_path -hold -from [get_pins {u_rate_mux.warning_hr*/CLK u_rate_mux.warning_lr*/CLK}] -to [get_clocks $core_clock]
