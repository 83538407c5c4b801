set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/5_3_4_opens.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco.tcl
set block [ord::get_db_block]
set begin [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# slew and capacitance on the finished wires
# The hold ECO's antenna rounds put diodes on long nets after the setup session's repair, and
# sign-off found 127 pins over the slew limit at ss on the fourth pass, most of them those diodes
# and the nets into the SRAM pin buffers.
estimate_parasitics -placement
read_spef $block_dir/5_3_4_opens_slow.spef
puts "eco_slew: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

set snapshot [eco_snapshot $block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
set tree_nets [get_nets -hierarchical clock_*_net_*]
set_dont_touch $tree_nets
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch $tree_nets
puts "eco_slew: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

if {[llength [eco_changed_nets $block $snapshot]] > 0} {
  eco_legalize $block $snapshot
  eco_route $block $snapshot $block_dir/logs/5_3_5_slew_drc.rpt
  eco_antennas $block_dir 5_3_5_slew
} else {
  global_route -end_incremental -allow_congestion
  puts "eco_slew: nothing changed, no routing"
}

report_worst_slack -max -digits 3
puts "eco_slew: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations on estimates for the new wires"
puts "eco_slew: [expr {[clock seconds] - $begin}] s"
write_db $block_dir/5_3_5_slew.odb
