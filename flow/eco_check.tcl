set ::clock_tree_built 1
set stage $::env(ECO_SOURCE)
set start $::env(BLOCK_DIR)/$stage.odb
source $::env(FLOW_DIR)/load.tcl
read_wires read_spef $block_dir/${stage}_$corners.spef

# one corner a session, as the repair stages judge it
if {$corners eq "slow"} {
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  puts "eco_check: [sta::endpoint_violation_count max] setup endpoints violated"
  report_check_types -max_slew -max_capacitance -violators -max_count 20
  puts "eco_check: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  check_antennas -report_file $block_dir/logs/${stage}_antenna.rpt
  puts "eco_check: [ant::antenna_violation_count] antenna nets"
} else {
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts "eco_check: [sta::endpoint_violation_count min] hold endpoints violated"
}
