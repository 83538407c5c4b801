# the tree trim of the repair stage alone, on a trial tree
set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/4_1_tree.odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
read_wires estimate_parasitics -placement
source $::env(FLOW_DIR)/cts_trim.tcl
write_db $block_dir/4_1_trim.odb
