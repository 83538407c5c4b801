# power of a final database by instance, for scripts/power_breakdown.py
# POWER_STEP=netlist writes the netlist that the workload simulation runs; POWER_STEP=power reads
# that run's SAIF and writes every instance's power with the connectivity beside it.
set out $::env(POWER_OUT)

if {$::env(POWER_STEP) eq "netlist"} {
  read_db $::env(POWER_DB)

  # physical cells have no function to simulate
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/netlist.v
  exit
}

# typical corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# The SAIF reader scales toggle counts by the shortest clock period, so the clocks are those of
# the run. They are propagated, so that the registers see the tree's slews and not an ideal edge.
create_clock -name clk_hr -period $::env(POWER_PERIOD) [get_ports clk_hr]
create_clock -name clk_lr -period 25.0 [get_ports clk_lr]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# the specification's port conditions
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_hr clk_lr scan_clk}]
set_load 0.020 [all_outputs]

read_saif -scope power_top/bench/dut $out/workload.saif
report_activity_annotation -report_unannotated > $out/unannotated.txt
report_power -digits 6 > $out/report_power.txt

# connectivity
set block [ord::get_db_block]
set pins [open $out/pins.tsv w]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    puts $pins "$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[string map {\\ {}} [$net getName]]"
  }
}
close $pins
set ports [open $out/ports.tsv w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $ports "[$bterm getName]\t[$bterm getIoType]\t[string map {\\ {}} [[$bterm getNet] getName]]"
}
close $ports

# registers and their clock pins, without the macros
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}
set registers [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![dict exists $macros $name]} {
    dict set registers $name 1
  }
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

# every instance at the measured activity
set scene [sta::cmd_scene]
set power [dict create]
foreach cell [get_cells *] {
  dict set power [get_full_name $cell] [sta::instance_power $cell $scene]
}

# The registers again with only their clock pins toggling, each pin keeping its duty, which the
# Liberty's when conditions read. The internal power left is what the clock edges cost.
# Reading a pin's activity after a change recomputes the whole design, so every pin is read
# before the first change.
set quiet {}
foreach name [dict keys $registers] {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[dict exists $clock_pins [get_full_name $pin]]} continue
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "saif"} {
      lappend quiet $pin $duty
    }
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tregister\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  lassign [dict get $power $name] internal switching leakage
  set register [dict exists $registers $name]
  set clock_internal 0.0
  if {$register} {
    set clock_internal [lindex [sta::instance_power $cell $scene] 0]
  }
  puts $table "$name\t[get_property $cell ref_name]\t$register\t$internal\t$switching\t$leakage\t$clock_internal"
}
close $table
