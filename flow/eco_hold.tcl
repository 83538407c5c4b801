set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/$::env(ECO_SOURCE).odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco.tcl
set block [ord::get_db_block]
set begin [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# parasitics of the wires after the setup repair
read_wires read_spef $block_dir/$::env(ECO_SOURCE)_fast.spef
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "eco_hold: [sta::endpoint_violation_count min] hold endpoints violated"

# hold at the fast corner
set snapshot [eco_snapshot $block]
set cells_before [llength [$block getInsts]]
set hold_margin 0.05
global_route -start_incremental
# The tree's nets are named clock_*_net_*. The register output clock_resumed shares only their
# prefix, and its scan path is the worst hold endpoint, so it stays free.
set tree_nets [get_nets -hierarchical clock_*_net_*]
set_dont_touch $tree_nets
repair_timing -hold -hold_margin $hold_margin

# endpoints left by repair_timing (RSZ-0064)
# A delay cell goes straight in front of the endpoint pin, so that only that pin's paths slow down.
set added 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    puts "eco_hold: delay cell at [get_full_name $pin], slack [format %.3f [get_property $path_end slack]]"
    lappend pins $pin
  }
  if {[llength $pins] == 0} break
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    if {[catch {insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_delay_$added -net_name eco_hold_net_$added} message]} {
      puts "eco_hold: no delay cell at [get_full_name $pin]: $message"
    }
    incr added
  }
}
unset_dont_touch $tree_nets
puts "eco_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $added of them delay cells at endpoints"

# A mode with nothing to mend keeps the routed database as it is.
if {[llength [eco_changed_nets $block $snapshot]] > 0} {
  eco_legalize $block $snapshot
  eco_route $block $snapshot $block_dir/logs/$::env(ECO_TARGET)_drc.rpt
  eco_antennas $block_dir $::env(ECO_TARGET)
} else {
  global_route -end_incremental -allow_congestion
  puts "eco_hold: nothing changed, no routing"
}

report_worst_slack -min -digits 3
puts "eco_hold: [sta::endpoint_violation_count min] hold endpoints violated"
puts "eco_hold: [expr {[clock seconds] - $begin}] s"
write_db $block_dir/$::env(ECO_TARGET).odb
