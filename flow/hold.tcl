set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/$::env(HOLD_SOURCE).odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
read_wires estimate_parasitics -placement
report_worst_slack -min

# hold at the fast corner, with a margin for the routed parasitics
# The stage runs once for each rate mode, since each mode's own mux paths are timed only there.
set_dont_touch [get_nets -hierarchical clock_*_net_*]
repair_timing -hold -hold_margin 0.1
unset_dont_touch [get_nets -hierarchical clock_*_net_*]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -min
report_tns -min
report_design_area
write_db $block_dir/$::env(HOLD_TARGET).odb
