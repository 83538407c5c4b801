set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/final.odb
source $::env(FLOW_DIR)/load.tcl
read_wires read_spef $block_dir/final_$corners.spef

# the nets that the ECO connected, and the registers that it added
set touched {}
set file [open $block_dir/eco_faded_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "eco_faded_check: net $name is missing"
    exit 1
  }
  lappend touched $net
}
close $file
puts "eco_faded_check: [llength $touched] nets touched by the ECO"
set pins [get_pins -of_objects $touched]

# the names carry escaped brackets, which a bracket in the pattern would not match
set new_registers [get_cells {u_flywheel.tag_faded* u_east.m_axis_tuser*19*}]
if {[llength $new_registers] != 2} {
  puts "eco_faded_check: [llength $new_registers] of 2 new registers found"
  exit 1
}

# One corner a session, in the flow's constraints, where scan_en is free so that the scan paths
# are timed too. The stage fails on a path through a touched net or a slew on one; the block's
# figures are printed for comparison and judged by sign-off in every mode.
set path_delay [dict get {slow max fast min} $corners]
set worst ""
foreach pin $pins {
  set slack [get_property $pin slack_$path_delay]
  if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
    set worst $slack
    set worst_pin $pin
  }
}
if {$worst eq ""} {
  puts "eco_faded_check: no timed pin on the touched nets"
  exit 1
}
report_checks -path_delay $path_delay -to [get_pins -of_objects $new_registers -filter "direction == input"] -digits 3
report_checks -path_delay $path_delay -from $new_registers -digits 3
report_checks -path_delay $path_delay -to [get_ports {m_axis_tuser[19]}] -fields {slew capacitance} -digits 3
report_checks -path_delay $path_delay -through $worst_pin -digits 3
puts [format "eco_faded_check: worst %s slack through the touched nets %.3f ns, at %s" \
  [dict get {max setup min hold} $path_delay] $worst [get_full_name $worst_pin]]
report_worst_slack -$path_delay -digits 3
puts "eco_faded_check: [sta::endpoint_violation_count $path_delay] endpoints violated in the block"
set failed [expr {$worst < 0}]

if {$corners eq "slow"} {
  set over {}
  foreach net $touched {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -net $net
    set text [sta::redirect_string_end]
    if {[string match *VIOLATED* $text]} {
      puts $text
      lappend over [get_full_name $net]
    }
  }
  puts "eco_faded_check: [llength $over] touched nets over a slew or capacitance limit"
  if {[llength $over] > 0} {
    set failed 1
  }
  puts "eco_faded_check: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations in the block"
}
puts "eco_faded_check: [expr {$failed ? "failed" : "passed"}]"
exit $failed
