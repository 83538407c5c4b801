# the latest clk_acq pin's path back to the rate mux, stage by stage, at one corner
# usage: INSERTION_DB=... INSERTION_CORNER=ss_100C_1v60 FLOW_SDC=constraints/hr.sdc openroad -exit scripts/clock_path.tcl
# A routed database is extracted with the kit's rules at the corner's end; a placed one uses
# placement estimates. Arrivals are without derate.
set ::clock_tree_built 1
set corner $::env(INSERTION_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(INSERTION_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  set spef [file join $::env(TMPDIR) clock_path_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# latest pin
set latest ""
set worst -1.0
foreach pin [all_registers -clock [get_clocks clk_acq] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $worst} {
    set worst $arrival
    set latest $pin
  }
}
puts [format "clock_path: %s latest %s %.3f ns" $corner [get_full_name $latest] $worst]

# drivers back to the merge and the gate
# Inner inverter inputs see the opposite edge, so both arrivals are printed.
lassign [sta::sta_to_db_pin $latest] iterm
for {set stage 0} {$stage < 20} {incr stage} {
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} break
  set inst [$driver getInst]
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  puts [format "clock_path: %-36s %-28s rise %.3f fall %.3f slew %.3f" [$inst getName] [[$inst getMaster] getName] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] [get_property $pin slew_max_rise]]
  set iterm [$inst findITerm A]
  if {[string match *merge* [$inst getName]]} {
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [string match *gate_hr* [[$input getNet] getName]]} {
        set iterm $input
      }
    }
  }
  if {$iterm eq "" || $iterm eq "NULL"} break
}
