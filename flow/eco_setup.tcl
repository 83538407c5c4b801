set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/5_2_route.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco.tcl
set block [ord::get_db_block]
set begin [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# parasitics of the routed wires
# Placement estimates come first, so that a net that repair changes gets an estimate of its new
# wire. Left with the extracted file alone, the repeaters on long nets were sized as if unloaded.
estimate_parasitics -placement
read_wires read_spef $block_dir/5_2_route_slow.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "eco_setup: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# slew, capacitance and setup at the slow corner
set snapshot [eco_snapshot $block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# The tree's nets are named clock_*_net_*, which leaves the register output clock_resumed free.
set tree_nets [get_nets -hierarchical clock_*_net_*]
set_dont_touch $tree_nets
# Sign-off's extraction read up to 24% more slew than this session's repair with a margin of 10
# left, on nets whose wires the third pass laid only after it; 20 keeps a margin for the
# diodes that later antenna rounds add.
repair_design_free -slew_margin 20 -cap_margin 20
# The repair removes no buffer. Release 1.2's run stopped in this stage's first move with GRT-0703
# (no routing segment at a pin position) on the routed buffer chains of the gate enables, and the
# cause in the router was not found.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
unset_dont_touch $tree_nets
puts "eco_setup: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

eco_legalize $block $snapshot
eco_route $block $snapshot $block_dir/logs/5_3_1_setup_drc.rpt

report_worst_slack -max -digits 3
puts "eco_setup: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
puts "eco_setup: [expr {[clock seconds] - $begin}] s"
write_db $block_dir/5_3_1_setup.odb
