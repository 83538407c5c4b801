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
repair_design -slew_margin 20 -cap_margin 20
# test_mode at the clock gates' enables
# The flow SDC leaves test_mode free, and it reaches every gate's enable through the core reset.
# It changes only while the clocks are stopped, and sign-off's modes hold it by case analysis, as
# for the test enables in the flow SDC. With 32 gate copies under each east inverter that path read
# -0.175 ns here on the release run, and this stage's repair stopped on it in its first move with
# GRT-0703 (no routing segment at a pin). rst_n's path to the same enables, which sign-off times,
# read +0.033 ns. The repair also removes no buffer, since the routed buffer chains on the enable
# are where it stopped.
set_false_path -from [get_ports test_mode] \
  -to [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] -filter "lib_pin_name == GATE"]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
unset_dont_touch $tree_nets
puts "eco_setup: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

eco_legalize $block $snapshot
eco_route $block $snapshot $block_dir/logs/5_3_1_setup_drc.rpt

report_worst_slack -max -digits 3
puts "eco_setup: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
puts "eco_setup: [expr {[clock seconds] - $begin}] s"
write_db $block_dir/5_3_1_setup.odb
