set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/4_1_tree.odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
read_wires estimate_parasitics -placement
source $::env(FLOW_DIR)/cts_trim.tcl
estimate_parasitics -placement

# slew, capacitance and setup at the slow corner
# The tree's own nets (clock_*_net_*) are left alone, since they were sized and balanced by hand.
set_dont_touch [get_nets -hierarchical clock_*_net_*]
repair_design_free
repair_timing -setup -setup_margin 0.1 -repair_tns 100
unset_dont_touch [get_nets -hierarchical clock_*_net_*]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_design_area
write_db $block_dir/4_2_setup.odb
