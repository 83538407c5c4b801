# repeaters on routed data nets near the slew limit, for the last slew stage
# Both steps read the routed wires' parasitics as the session holds them, take the pins that
# report_check_types finds over the given limit, and insert buf_8 repeaters named with the prefix.
# Nets into the SRAMs, the tree nets and port nets are left alone.

# drivers: a data net whose driver reads over the limit takes a buf_8 beside the driver that takes
# all its loads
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

proc repeat_slow_drivers {limit prefix} {
  set count 0
  dict for {name driver} [routed_slew_drivers $limit] {
    lassign $driver iterm slew loads
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_driver_repeater_$count -net_name ${prefix}_driver_repeater_net_$count
    puts [format "%s: %s from %s at %s ns, %d loads, repeater at (%.1f, %.1f)" $prefix $name \
      [[$iterm getInst] getName] $slew [llength $loads] $x $y]
    incr count
  }
  puts "$prefix: $count repeaters beside drivers"
  return $count
}

# far loads: a long net reads its worst slew at its far end, where its driver may read less. Each
# net with a load over the limit takes a buf_8 halfway between its driver and its far loads (every
# load at least half as far as the nearest such load), moved out of any macro to the nearer side,
# and the far loads move to it.
proc routed_slew_far_loads {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set report [sta::redirect_string_end]
  set_max_transition 0.5 [current_design]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clock_* [$net getName]]
        || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend nets [$net getName] [list $iterm $slew]
  }
  return $nets
}
proc repeat_far_loads {limit prefix macro_boxes} {
  set far_repeaters 0
  dict for {name violators} [routed_slew_far_loads $limit] {
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [lrange [$driver getAvgXY] 1 2] x0 y0
    set nearest ""
    foreach violator $violators {
      lassign [lrange [[lindex $violator 0] getAvgXY] 1 2] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set far {}
    set far_x 0.0
    set far_y 0.0
    set macro_load 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_load 1
      }
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      if {abs($x - $x0) + abs($y - $y0) >= 0.5 * $nearest} {
        lappend far $pin
        set far_x [expr {$far_x + $x}]
        set far_y [expr {$far_y + $y}]
      }
    }
    if {$macro_load || [llength $far] == 0} {
      continue
    }
    set x [expr {int(($x0 + $far_x / [llength $far]) / 2)}]
    set y [expr {int(($y0 + $far_y / [llength $far]) / 2)}]
    foreach box $macro_boxes {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set west [expr {[$box xMin] - [ord::microns_to_dbu 6.0]}]
        set east [expr {[$box xMax] + [ord::microns_to_dbu 6.0]}]
        set x [expr {$x - $west < $east - $x ? $west : $east}]
      }
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] -load_pins $far -location [list $x $y] \
      -buffer_name ${prefix}_far_repeater_$far_repeaters -net_name ${prefix}_far_repeater_net_$far_repeaters
    puts [format "%s: %s from %s, %d loads over the limit at up to %s ns, %d far loads, repeater at (%.1f, %.1f)" \
      $prefix $name [[$driver getInst] getName] [llength $violators] [tcl::mathfunc::max {*}[lmap v $violators {lindex $v 1}]] \
      [llength $far] $x $y]
    incr far_repeaters
  }
  puts "$prefix: $far_repeaters repeaters before far loads"
  return $far_repeaters
}
