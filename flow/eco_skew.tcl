# clock skew at ss on the routed tree
# The trim balances the columns on placement parasitics, and the spine's double-spacing rule is
# laid only at global route, after it. On release 1.4's second layout the far east column
# (clock_core_499, 459 clock pins) then arrived about 0.08 ns ahead of the others, and skew at ss
# read 0.640 ns against 0.6. This stage reads the routed wires at ss and takes the earliest pin's
# highest tree inverter that still leaves room under the latest pin one drive step down, until the
# spread is within the target. Skew is read with the derates at one, as the insertion check reads
# it, and in the flow SDC's mode alone. In lr the free branch's earliest pin (clock_resumed) reads
# about 0.02 ns earlier against the core branch than in hr, which the target's 0.04 ns under the
# limit leaves room for.
set ::clock_tree_built 1
set start $::env(BLOCK_DIR)/5_3_7_slew.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco.tcl
set block [ord::get_db_block]
set begin [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
read_wires read_spef $block_dir/5_3_7_slew_slow.spef
report_worst_slack -max -digits 3
# the derates stay at one to the end, so the stage reports no slack after its changes
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set sinks [all_registers -clock [get_clocks clk_acq] -clock_pins]
set sink_pins [dict create]
foreach pin $sinks {
  dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}

proc spread {} {
  set early 1e9
  set late -1e9
  foreach pin $::sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "eco_skew: no arrival at [get_full_name $pin]"
      exit 1
    }
    if {$arrival < $early} {
      set early $arrival
      set earliest $pin
    }
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late $earliest]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_cell {inst} {
  regexp {__clk(inv|buf|dlybuf)} [[$inst getMaster] getName]
}

proc clock_gate {inst} {
  regexp {__s?dlclkp} [[$inst getMaster] getName]
}

proc sta_pin {iterm} {
  if {[dict exists $::sink_pins $iterm]} {
    return [dict get $::sink_pins $iterm]
  }
  return [get_pins [$iterm getName]]
}

# tree cells from the pin's driver up to the mux, the highest first
proc ancestors {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![tree_cell $driver]} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# latest clock pin under a tree cell
proc subtree_late {inst} {
  set late -1e9
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[tree_cell $load] || [clock_gate $load]} {
      set late [expr {max($late, [subtree_late $load])}]
    } elseif {[dict exists $::sink_pins $iterm]} {
      set late [expr {max($late, [get_property [dict get $::sink_pins $iterm] arrival_max_rise])}]
    }
  }
  return $late
}

# worst slew at a tree cell's output and at every pin it drives
proc local_slew {inst} {
  set worst 0.0
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    set pin [sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# one drive step down, inverters only, so that no edge changes sense
set weaker {
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
}

# A step is kept when it narrows the spread and leaves every slew it touches at 90% of the limit.
set target 0.56
set slew_limit 0.45
set snapshot [eco_snapshot $block]
global_route -start_incremental
set resized 0
lassign [spread] early late earliest
puts [format "eco_skew: skew %.3f ns at ss, earliest %s at %.3f ns, latest %.3f ns" \
  [expr {$late - $early}] [get_full_name $earliest] $early $late]
set tried {}
for {set step 0} {$step < 8 && $late - $early > $target} {incr step} {
  set done 0
  foreach inst [ancestors $earliest] {
    set master [[$inst getMaster] getName]
    if {![dict exists $weaker $master] || [$inst getName] in $tried} continue
    if {[subtree_late $inst] > $late - 0.3} continue
    lappend tried [$inst getName]
    set before [expr {$late - $early}]
    replace_cell [$inst getName] [dict get $weaker $master]
    lassign [spread] new_early new_late new_earliest
    set slew [local_slew $inst]
    if {$new_late - $new_early < $before && $slew <= $slew_limit} {
      puts [format "eco_skew: %s %s -> %s, skew %.3f -> %.3f ns, slew %.3f ns" [$inst getName] \
        $master [dict get $weaker $master] $before [expr {$new_late - $new_early}] $slew]
      lassign [list $new_early $new_late $new_earliest] early late earliest
      incr resized
      set done 1
      break
    }
    replace_cell [$inst getName] $master
    puts [format "eco_skew: %s kept as %s (skew %.3f ns, slew %.3f ns one step down)" [$inst getName] \
      $master [expr {$new_late - $new_early}] $slew]
  }
  if {!$done} break
}
puts [format "eco_skew: skew %.3f ns at ss on the extracted wires, earliest %s, target %.2f" \
  [expr {$late - $early}] [get_full_name $earliest] $target]

if {$resized > 0} {
  eco_legalize $block $snapshot
  eco_route $block $snapshot $block_dir/logs/5_3_8_skew_drc.rpt
  eco_antennas $block_dir 5_3_8_skew
} else {
  global_route -end_incremental -allow_congestion
  puts "eco_skew: nothing changed, no routing"
}

puts "eco_skew: $resized cells resized, [expr {[clock seconds] - $begin}] s"
write_db $block_dir/5_3_8_skew.odb
