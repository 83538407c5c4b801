set start $::env(BLOCK_DIR)/3_1_global_place.odb
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design
global_connect

# legal placement
# conb_1 beside some cells breaks npc.2, so it keeps a site clear on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_design_area
write_db $block_dir/3_place.odb
