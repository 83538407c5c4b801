set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/5_3_4_opens.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco.tcl
set block [ord::get_db_block]
set begin [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# slew and capacitance on the finished wires
# The hold ECO's antenna rounds put diodes on long nets after the setup session's repair, and
# sign-off found 127 pins over the slew limit at ss on the fourth pass, most of them those diodes
# and the nets into the SRAM pin buffers.
estimate_parasitics -placement
read_wires read_spef $block_dir/5_3_4_opens_slow.spef
puts "eco_slew: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

set snapshot [eco_snapshot $block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# tree nets into both edge channels
# A column's branch for its channel pins takes the pins under the north and the south macro
# alike, so its head in the central channel drives one net round both rows. Now that the channels
# hold only the banks' write copies, such a branch is small and reaches both channels in one
# column. On the sixth pass three of those nets read up to 0.60 ns of slew at ss, and the tree
# nets are kept out of repair. Each is split by channel: a copy of its driver beside it takes the
# south loads.
set row_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend row_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
lassign [lsort -integer -unique $row_edges] south_bottom south_top north_bottom north_top
set split_nets 0
foreach net [$block getNets] {
  if {![string match clock_*_net_* [$net getName]]} {
    continue
  }
  set driver ""
  set north {}
  set south {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set y [lindex [$iterm getAvgXY] 2]
    if {$y > $north_bottom} {
      lappend north $iterm
    } elseif {$y < $south_top} {
      lappend south $iterm
    }
  }
  if {$driver eq "" || [llength $north] == 0 || [llength $south] == 0} {
    continue
  }
  set head [$driver getInst]
  set copy [odb::dbInst_create $block [$head getMaster] clock_split_$split_nets]
  lassign [$head getLocation] x y
  $copy setLocation [expr {$x + [[$head getMaster] getWidth]}] $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$head findITerm A] getNet]
  set south_net [odb::dbNet_create $block clock_split_net_$split_nets]
  $south_net setSigType CLOCK
  [$copy findITerm Y] connect $south_net
  foreach iterm $south {
    $iterm disconnect
    $iterm connect $south_net
  }
  puts "eco_slew: [$net getName] split, [llength $south] south loads on [$copy getName]"
  incr split_nets
}
puts "eco_slew: $split_nets tree nets split by channel"

# repeaters into output ports
# An output port's buffer can stand east of the macros while its port is on the south edge in the
# west zone, as scan_out[7] did on the sixth pass (0.56 ns at the port, at ss). A port over the
# limit gets a buf_8 at the turn of an L between its driver and the port that keeps clear of the
# macros, so that both legs run in free space.
proc clear_of_macros {x0 y0 x1 y1} {
  global macro_boxes
  foreach box $macro_boxes {
    if {min($x0, $x1) < [$box xMax] && max($x0, $x1) > [$box xMin] && min($y0, $y1) < [$box yMax] && max($y0, $y1) > [$box yMin]} {
      return 0
    }
  }
  return 1
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set port_repeaters 0
foreach port [get_ports -filter "direction == output"] {
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  if {$slew <= 0.5} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [lrange [$driver getAvgXY] 1 2] x0 y0
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  set turn ""
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner x y
    if {[clear_of_macros $x0 $y0 $x $y] && [clear_of_macros $x $y $x1 $y1]} {
      set turn $corner
      break
    }
  }
  if {$turn eq ""} {
    puts "eco_slew: [get_full_name $port] at [format %.3f $slew] ns, no turn clear of the macros"
    continue
  }
  lassign $turn x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + [ord::microns_to_dbu 5.0]), [$core xMax] - [ord::microns_to_dbu 5.0])}]
  set y [expr {min(max($y, [$core yMin] + [ord::microns_to_dbu 5.0]), [$core yMax] - [ord::microns_to_dbu 5.0])}]
  # The port keeps its own net, whose name the netlist gives the port, and the driver moves to a
  # new net. With the port on a new net, the netlist joined the old net to the port by its name
  # and the repeater closed a loop through scan_out[7].
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] port_repeater_$port_repeaters]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set driver_net [odb::dbNet_create $block port_repeater_net_$port_repeaters]
  $driver disconnect
  $driver connect $driver_net
  [$repeater findITerm A] connect $driver_net
  [$repeater findITerm X] connect $net
  puts [format "eco_slew: %s at %.3f ns, repeater at (%.1f, %.1f)" [get_full_name $port] $slew [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr port_repeaters
}
puts "eco_slew: $port_repeaters repeaters into output ports"

# The cells above were added outside the resizer, so the parasitics are read again.
estimate_parasitics -placement
read_wires read_spef $block_dir/5_3_4_opens_slow.spef

# repeaters into the SRAM pin buffers
# On the fourth pass the nets that stayed over the limit after this repair ran from a buf_12 up to
# a millimetre round a macro to an input pin buffer, with up to twelve antenna diodes, and read
# 0.63 ns at the buffer. Repair rebuffers a net on its placement estimate, which reads such a net
# short, and with a larger slew margin it crashed. So each net over the limit at a pin buffer gets
# a buf_8 halfway between its driver and the buffer, ahead of the repair. A halfway point inside a
# macro moves to the corner of the macro's pin edge and its nearer side edge, where the route
# turns. The same step at 80% of the limit gave 37 repeaters, and the antenna round's detailed
# route then stopped on congested guides (DRT-0352), as it did with the repeaters beside the side
# edges' middle.
set repeaters 0
foreach pin [get_pins sram_pin_buffer_*/A] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.5} {
    continue
  }
  set iterm [$block findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [lrange [$driver getAvgXY] 1 2] x0 y0
  lassign [lrange [$iterm getAvgXY] 1 2] x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach box $macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set west [expr {[$box xMin] - [ord::microns_to_dbu 6.0]}]
      set east [expr {[$box xMax] + [ord::microns_to_dbu 6.0]}]
      set x [expr {$x - $west < $east - $x ? $west : $east}]
      set y $y1
    }
  }
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [$net getName]] -load_pins $pin -location [list $x $y] \
    -buffer_name sram_pin_repeater_$repeaters -net_name sram_pin_repeater_net_$repeaters
  puts [format "eco_slew: %s at %.3f ns, repeater at (%.1f, %.1f)" [get_full_name $pin] $slew $x $y]
  incr repeaters
}
puts "eco_slew: $repeaters repeaters into SRAM pin buffers"

# routed data nets near the slew limit
# repair_design judges a net on its own estimate of the wires, which reads a detoured route short.
# On the first gated run two a21oi_4 nets in the search datapath read 0.519 and 0.503 ns at ss on
# their routed wires, in the flow's extraction and in sign-off alike, and repair left them. Each
# data net whose driver reads over 95% of the limit on its routed wires gets a buf_8 beside the
# driver that takes all its loads. Nets into the SRAMs and the tree nets are left to the steps above.
proc routed_slew_drivers {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set report [sta::redirect_string_end]
  set_max_transition 0.5 [current_design]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clock_* [$net getName]]} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set to_macro 0
    foreach load $loads {
      if {[[[[sta::sta_to_db_pin $load] getInst] getMaster] isBlock]} {
        set to_macro 1
      }
    }
    if {$to_macro || [llength $loads] == 0 || [dict exists $drivers [$net getName]]} {
      continue
    }
    dict set drivers [$net getName] [list $iterm $slew $loads]
  }
  return $drivers
}
set data_repeaters 0
dict for {name driver} [routed_slew_drivers 0.475] {
  lassign $driver iterm slew loads
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] -load_pins $loads -location [list $x $y] \
    -buffer_name data_slew_repeater_$data_repeaters -net_name data_slew_repeater_net_$data_repeaters
  puts [format "eco_slew: %s from %s at %s ns, %d loads, repeater at (%.1f, %.1f)" $name \
    [[$iterm getInst] getName] $slew [llength $loads] $x $y]
  incr data_repeaters
}
puts "eco_slew: $data_repeaters repeaters on routed data nets"


set tree_nets [get_nets -hierarchical clock_*_net_*]
set_dont_touch $tree_nets
repair_design_free -slew_margin 20 -cap_margin 20
unset_dont_touch $tree_nets
puts "eco_slew: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

if {[llength [eco_changed_nets $block $snapshot]] > 0} {
  eco_legalize $block $snapshot
  eco_route $block $snapshot $block_dir/logs/5_3_5_slew_drc.rpt
  eco_antennas $block_dir 5_3_5_slew
} else {
  global_route -end_incremental -allow_congestion
  puts "eco_slew: nothing changed, no routing"
}

report_worst_slack -max -digits 3
puts "eco_slew: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations on estimates for the new wires"
puts "eco_slew: [expr {[clock seconds] - $begin}] s"
write_db $block_dir/5_3_5_slew.odb
