# core clock, from rate_clock (the pin clock that the mux passes in this mode)
# clk_acq is created only once the tree is built, because the tree builder stops on a
# generated clock at the mux output (CTS-0114). Until then the pin clock reaches the registers.
set core_clock $rate_clock
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # clk_acq leaves the rate mux at two merge NANDs: the ungated one, which the output valids, the
  # reset synchronizer and clock_resumed take, and the gated copy that clocks the core.
  create_generated_clock -name clk_acq -source [get_ports $rate_clock] -master_clock $rate_clock \
    -combinational [get_pins {u_rate_mux.u_acq_merge.u_cell/Y u_rate_mux.u_core_merge.u_cell/Y}]
  set core_clock clk_acq
  set_propagated_clock [all_clocks]
}

# uncertainty
# A generated clock reports no period before it is propagated, so clk_acq takes its master's.
set rate_period [get_property [get_clocks $rate_clock] period]
foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {[get_property $clock name] eq "clk_acq"} {
    set period $rate_period
  }
  set_clock_uncertainty -setup [format %.3f [expr {0.03 * $period}]] $clock
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_hr clk_lr scan_clk}]
set_load 0.020 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has a typical view only, so its delays get 10% each way in place of the corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# slew
# No cell meets the SRAM's 0.04 ns limit on its address and mask pins. They are held instead to the
# 0.5 ns that the SRAM sets on its other inputs, and so is every other net.
set_max_transition 0.5 [current_design]

# rate mux crossings
set_input_delay 0.0 -clock clk_hr [get_ports {rate_low clk_rst_n}]
# rate_low and clk_rst_n are asynchronous pins that meet only the mux synchronizers. Their paths
# are bounded to one high-rate period.
set_max_delay $hr_period -ignore_clock_latency -from [get_ports {rate_low clk_rst_n}]
# Asynchronous pins have no hold relation to clk_hr.
set_false_path -hold -from [get_ports {rate_low clk_rst_n}]
# The request and the acknowledge cross between the two pin clocks into the first stage of a
# synchronizer, and are bounded to one high-rate period.
set_max_delay $hr_period -ignore_clock_latency -to [get_pins u_rate_mux.u_sync_*.first_stage*/D]
# The two pin clocks are asynchronous, so these crossings have no hold check.
set_false_path -hold -to [get_pins u_rate_mux.u_sync_*.first_stage*/D]
