# insertion delay and skew of clk_acq from its pin clock, at one corner
# usage: INSERTION_DB=... INSERTION_CORNER=ss_100C_1v60 FLOW_SDC=constraints/hr.sdc openroad -exit scripts/clock_insertion.tcl
# A routed database is extracted with the kit's rules at the corner's end (max at ss, min at ff);
# a placed one uses placement estimates.
# Only the corner's own libraries are loaded, so that no figure mixes corners.
set ::clock_tree_built 1
set corner $::env(INSERTION_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(INSERTION_DB)

# With INSERTION_IDEAL_PIN=1 the pins take an ideal edge in place of the SDC's driving cells, as
# in the hand-off models, which leave the outside buffer to the chip.
set ideal_pin [expr {[info exists ::env(INSERTION_IDEAL_PIN)] && $::env(INSERTION_IDEAL_PIN)}]
if {$ideal_pin} {
  rename set_driving_cell insertion_set_driving_cell
  proc set_driving_cell {args} {}
}
read_sdc $::env(FLOW_SDC)
if {$ideal_pin} {
  rename set_driving_cell ""
  rename insertion_set_driving_cell set_driving_cell
}
source $::env(PLATFORM_DIR)/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  # The extracted wires reach the timer only through a SPEF file, so it is written and read back.
  set spef [file join $::env(TMPDIR) clock_insertion_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "clock_insertion: parasitics extracted from the routed database with the $rules rules"
} else {
  estimate_parasitics -placement
  puts "clock_insertion: parasitics estimated from the placement"
}

# every register and macro clock pin of clk_acq
set sinks [all_registers -clock [get_clocks clk_acq] -clock_pins]
if {[llength $sinks] == 0} {
  puts "clock_insertion: $corner: no clock pin of clk_acq found"
  exit 1
}

# latest rising arrival from the pin clock's edge at each sink
proc arrivals {sinks} {
  set values {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock_insertion: no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend values [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $values]
}

# Insertion is read with the SDC's derates, skew as the spread of the same arrivals with the
# derates set to one.
set insertion_limit 3.5
set skew_limit 0.6
set derated [arrivals $sinks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set spread [arrivals $sinks]

lassign [lindex $derated end] insertion latest
lassign [lindex $spread 0] early earliest
lassign [lindex $spread end] late -
set skew [expr {$late - $early}]
set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
set edge [expr {$ideal_pin ? "an ideal edge" : "the SDC's driving cell"}]
puts [format "clock_insertion: %s: %d clock pins, insertion %.3f ns at %s (limit %.1f), skew %.3f ns from %s (limit %.1f): %s" \
  $corner [llength $sinks] $insertion $latest $insertion_limit $skew $earliest $skew_limit $verdict]
puts "clock_insertion: pins driven by $edge"
if {$verdict eq "FAIL"} {
  exit 1
}
