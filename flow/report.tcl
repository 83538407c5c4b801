set start $::env(REPORT_DB)
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# setup at the slow corner, by path group
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3
report_worst_slack -max
report_tns -max
report_design_area
