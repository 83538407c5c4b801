set ::clock_tree_built 1
set stage $::env(ECO_SOURCE)
set start $::env(BLOCK_DIR)/$stage.odb
source $::env(FLOW_DIR)/load.tcl

# parasitics at the loaded corner's end of the kit's interconnect rules
set rules [dict get {slow max fast min} $corners]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $block_dir/${stage}_$corners.spef
