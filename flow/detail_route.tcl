set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/5_1_global_route.odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -output_drc $block_dir/logs/5_2_route_drc.rpt -save_guide_updates -verbose 1

write_db $block_dir/5_2_1_first_route.odb

# antennas left after routing, repaired with diodes and routed again
check_antennas -report_file $block_dir/logs/5_2_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  # A failed repair leaves the violations to sign-off's antenna check, and says so here.
  if {[catch {repair_antennas -iterations 1 -ratio_margin 30} message]} {
    puts "detail_route: antenna repair stopped: $message"
  }
  detailed_route \
    -output_drc $block_dir/logs/5_2_route_drc.rpt -save_guide_updates -verbose 1
  check_antennas -report_file $block_dir/logs/5_2_antenna.rpt
}

write_db $block_dir/5_2_route.odb
