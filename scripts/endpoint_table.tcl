# failing setup endpoints of one mode at the slow corner, by start and end unit
# ENDPOINT_DB names a placed or routed database, FLOW_SDC the mode's SDC and HR_PERIOD the grade.
# ENDPOINT_TREE=1 times a database with its clock tree built, with propagated clocks.
set start $::env(ENDPOINT_DB)
set ::clock_tree_built [expr {[info exists ::env(ENDPOINT_TREE)] && $::env(ENDPOINT_TREE)}]
set ::env(LOAD_CORNERS) slow
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(ENDPOINT_SPEF)]} {
  read_spef -corner slow $::env(ENDPOINT_SPEF)
} else {
  estimate_parasitics -placement
}
set limit [expr {[info exists ::env(ENDPOINT_LIMIT)] ? $::env(ENDPOINT_LIMIT) : 200000}]

proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set dot [string first . $name]
  if {$dot < 0} {
    return top
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

report_worst_slack -max
report_tns -max

# one path for each failing endpoint
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
puts "endpoint_table: [llength $ends] failing endpoints"
array set count {}
array set worst {}
array set depth {}
array set example {}
set gate_ends {}
foreach end $ends {
  set slack [get_property $end slack]
  set endpin [get_property $end endpoint]
  set startpin [get_property $end startpoint]
  set levels 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  # the start register's own output is not a level
  if {![get_property $startpin is_port]} {
    incr levels -1
  }
  set key "[unit_of $startpin] [unit_of $endpin]"
  if {![info exists count($key)]} {
    set count($key) 0
    set worst($key) $slack
    set depth($key) $levels
    set example($key) "[get_full_name $startpin] -> [get_full_name $endpin]"
  }
  incr count($key)
  if {$levels > $depth($key)} {
    set depth($key) $levels
  }
  set endcell [get_cells -of_objects $endpin]
  if {[string match "*sdlclkp*" [get_property $endcell ref_name]]} {
    lappend gate_ends [list $slack [get_full_name $startpin] [get_full_name $endpin] $levels]
  }
}

# table, worst group first
set rows {}
foreach key [array names count] {
  lappend rows [list $worst($key) {*}$key $count($key) $depth($key) $example($key)]
}
puts [format "endpoint_table: %-10s %-16s %-16s %9s %6s  %s" slack start end endpoints depth "worst path"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack from to number levels path
  puts [format "endpoint_table: %-10.3f %-16s %-16s %9d %6d  %s" $slack $from $to $number $levels $path]
}

# clock gate enables
puts "endpoint_table: [llength $gate_ends] failing clock gate enables"
foreach row [lrange [lsort -real -index 0 $gate_ends] 0 9] {
  puts [format "endpoint_table: gate %-10.3f %s -> %s (%d levels)" {*}$row]
}

# worst paths into the clock gates' enables, failing or not
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] -filter "lib_pin_name == GATE"]
puts "endpoint_table: [llength $enables] clock gate enables"
if {[llength $enables] > 0} {
  foreach end [find_timing_paths -path_delay max -to $enables -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set levels -1
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        incr levels
      }
    }
    puts [format "endpoint_table: enable %-10.3f %s -> %s (%d levels)" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $levels]
  }
}
