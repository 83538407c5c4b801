# slew at ss on the last routed wires
# The slew stage judges the wires of the opens stage, and the hold stage after it routes again.
# On the release run's first final database two long nets read over 0.5 ns of slew at ss in
# sign-off: a write-enable net, whose wire capacitance rose from 0.163 to 0.192 pF after the slew
# stage had read 0.421 ns on it, and a write-data net that the slew stage's driver step passed
# because its driver read 0.261 ns. This stage reads the hold stage's wires, extracted at ss, and
# puts repeaters beside slow drivers and before slow far loads at 95% of the limit.
set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/5_3_6_hold.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/slew_repeaters.tcl
set block [ord::get_db_block]
set begin [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
read_wires read_spef $block_dir/5_3_6_hold_slow.spef
report_worst_slack -max -digits 3
puts "eco_slew_last: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set snapshot [eco_snapshot $block]
global_route -start_incremental
set added [repeat_slow_drivers 0.475 last_slew]
# the far loads are read again with the driver step's new nets on estimates
estimate_parasitics -placement
read_wires read_spef $block_dir/5_3_6_hold_slow.spef
incr added [repeat_far_loads 0.475 last_slew $macro_boxes]

# setup on the hold stage's wires
# The setup ECO repairs on estimates for the wires it changes. At 10 ns the routes it then laid
# through the peak detector's crowded comparison cluster detoured, and with the slew stage's
# repeaters on them the replace path read -0.228 ns at ss on the hold stage's extraction
# (u_peak.best_mask DE pins). Repaired here again on that extraction, it read -0.087 ns once
# routed, and hold at ff stayed at +0.083 ns.
set tree_nets [get_nets -hierarchical clock_*_net_*]
set_dont_touch $tree_nets
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
unset_dont_touch $tree_nets
incr added [llength [eco_changed_nets $block $snapshot]]

if {$added > 0} {
  eco_legalize $block $snapshot
  eco_route $block $snapshot $block_dir/logs/5_3_7_slew_drc.rpt
  eco_antennas $block_dir 5_3_7_slew
} else {
  global_route -end_incremental -allow_congestion
  puts "eco_slew_last: nothing changed, no routing"
}

report_worst_slack -max -digits 3
puts "eco_slew_last: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations on estimates for the new wires"
puts "eco_slew_last: [expr {[clock seconds] - $begin}] s"
write_db $block_dir/5_3_7_slew.odb
