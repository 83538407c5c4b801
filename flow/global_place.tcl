set start $::env(BLOCK_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs
global_connect

# timing-driven global placement at 12 ns
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
estimate_parasitics -placement
global_connect

report_worst_slack -max
report_tns
write_db $block_dir/3_1_global_place.odb
