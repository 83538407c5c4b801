set start $::env(BLOCK_DIR)/3_1_global_place.odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# macro rows and the west zone
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_boxes {}
set row_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    lappend row_edges [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
  }
}
lassign [lsort -real -unique $row_edges] south_bottom south_top north_bottom north_top
set west_limit [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]] - 60.0}]

proc band_of {x y} {
  global west_limit south_bottom south_top north_bottom north_top
  if {$x < $west_limit} {
    return west
  } elseif {$y < $south_bottom} {
    return south
  } elseif {$y > $north_top} {
    return north
  } elseif {$y > $south_top && $y < $north_bottom} {
    return middle
  }
  return side
}

proc crosses_macro {x0 y0 x1 y1} {
  global macro_boxes
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$left < $bx1 && $right > $bx0 && $low < $by1 && $high > $by0} {
      return 1
    }
  }
  return 0
}

# scan chains in placement order
# The floorplan stage chains flops in name order. Here the chains are stitched again in three
# bands, the south edge channel west to east, the middle east to west and the north edge channel
# west to east, each along columns 40 um wide, south to north and back, and the order is cut into
# eight chains of equal length. Links then stay within a band, and a band hands over through the
# free strip east of the macros or the west zone, so that no link runs round a macro.
set column_width 40.0
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set location [$inst getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  if {$y < $south_bottom} {
    set band 0
    set column [expr {int($x / $column_width)}]
  } elseif {$y > $north_top} {
    set band 2
    set column [expr {int($x / $column_width)}]
  } else {
    set band 1
    set column [expr {1000 - int($x / $column_width)}]
  }
  set key [expr {$column % 2 == 0 ? $y : -$y}]
  lappend flops [list [expr {$band * 10000 + $column}] $key $inst]
}
set flops [lsort -integer -index 0 [lsort -real -index 1 $flops]]
set flops [lmap flop $flops {lindex $flop 2}]

# buffers on the scan ports and on the old links
# Global placement buffers the scan ports and long links. The input side is followed through its
# buffers to the last net, the output side back to the first buffer, and buffers that lose every
# load with the old links are removed.
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?(buf|dlygate)} [[$inst getMaster] getName]]
}

proc scan_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  while {[llength [$net getITerms]] == 1 && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
    set net [[[[lindex [$net getITerms] 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc scan_output_pin {block port} {
  set net [[$block findBTerm $port] getNet]
  set pin ""
  while {1} {
    set driver [lsearch -inline -all -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {[llength $driver] != 1 || ![is_buffer [[lindex $driver 0] getInst]] || $loads != 1} {
      break
    }
    set pin [[[lindex $driver 0] getInst] findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq ""} {
    error "scan stitch: $port has no port buffer"
  }
  return $pin
}

# scan port nets, found before the old links go
set chains 8
set input_nets {}
set output_pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend input_nets [scan_input_net $block "scan_in\[$chain\]"]
  lappend output_pins [scan_output_pin $block "scan_out\[$chain\]"]
}

# the old chain's links, and the nets that only served it
foreach inst $flops {
  set iterm [$inst findITerm SCD]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [string match *_scan [$net getName]]} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}

set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net in $input_nets} {
      continue
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# chain tails
# Each chain ends on the flop nearest its scan_out buffer, taken out of the band order, and never
# on a synchronizer's first stage, which may be metastable. Cut from the band order alone, chain
# 0's last flop reached its port through 25 wire buffers, release 1.0's worst setup path.
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lrange [[lindex $output_pins $chain] getAvgXY] 1 2] port_x port_y
  set best ""
  foreach inst $flops {
    if {$inst in $tails || [string match *first_stage* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend tails $best
  puts "scan chain $chain: tail [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um from its port buffer"
}
set flops [lmap inst $flops {expr {$inst in $tails ? [continue] : $inst}}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set members [concat [lrange $flops $first $last] [list [lindex $tails $chain]]]

  set source [lindex $input_nets $chain]
  foreach inst $members {
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $source
    }
  }
  set output [lindex $output_pins $chain]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [string match *_scan [$old getName]]} {
    [lindex [$old getITerms] 0] disconnect
    odb::dbNet_destroy $old
  }
  $output connect $source
  puts "scan chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# placement buffers into the banks and the edge channels
# Global placement's repair buffers the nets into the write pipelines and the macros on its own
# estimate, and some of its buffers stand in the side channels or the central channel. They are
# removed, so that the pin buffers and the planned routes below start from the real drivers.
set removed_buffers {}
while {1} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match place* [$inst getName]] || ![is_buffer $inst] || [lsearch -exact $removed_buffers [$inst getName]] >= 0} {
      continue
    }
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [lmap value [lrange [$load getAvgXY] 1 2] {ord::dbu_to_microns $value}] x y
      if {[[$load getInst] isBlock] || [band_of $x $y] in {north south}} {
        lappend names [$inst getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    break
  }
  remove_buffers {*}$names
  lappend removed_buffers {*}$names
}
puts "place: [llength $removed_buffers] placement buffers removed from the nets into the banks and the edge channels"

# SRAM pin buffers
# Every SRAM signal pin but the clocks gets a buffer beside it, so that the long nets to the far
# edge of a macro end on a cell's input and the pins see a few microns of wire. With the long nets
# on the pins, their slew, the read port's load and the met4 antenna ratio were missed. The short
# nets are held out of repair, which would otherwise remove the buffers again.
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [string match clk* $pin]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }

    # beside the pin, outside the macro's edge
    lassign [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}] x y
    set sides [list [list [expr {$x - $x0}] [expr {$x0 - 4.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 4.0}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 4.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 4.0}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] -> x y

    set output [$iterm isOutputSignal]
    set master [expr {$output ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_2"}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] sram_pin_buffer_$pin_buffers]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set short [odb::dbNet_create $block sram_pin_net_$pin_buffers]
    $iterm disconnect
    $iterm connect $short
    if {$output} {
      [$buffer findITerm A] connect $short
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $short
    }
    $short setDoNotTouch 1
    incr pin_buffers
  }
}
puts "place: $pin_buffers SRAM pin buffers"

# planned routes into the edge channels and the macros' side edges
# A net whose load stands in an edge channel, or beside a macro's side edge, while its driver
# stands elsewhere would be buffered on a Steiner estimate that crosses the macro, and routed
# round it. Such a net gets repeaters at its turns instead: at the west zone's east edge level
# with the driver, at the same edge level with the channel, and at the mouth of a side channel.
# Every segment is then straight or lies in free space, so that the estimate is the route.
set planned_buffers 0
proc add_repeater {source x y loads} {
  global block db planned_buffers
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_8] planned_repeater_$planned_buffers]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block planned_net_$planned_buffers]
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  incr planned_buffers
  return $net
}

# the macro box behind an SRAM pin buffer that drives a read-port pin on the far edge or the side
# edge nearer it, which is reached down the side channel east of the macro
proc read_pin_macro {load} {
  set inst [$load getInst]
  if {![string match sram_pin_buffer_* [$inst getName]]} {
    return ""
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[$iterm getInst] isBlock] && [string match addr1* [[$iterm getMTerm] getName]]} {
      set box [[$iterm getInst] getBBox]
      set bounds [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      lassign $bounds x0 y0 x1 y1
      lassign [pin_xy $iterm] x y
      set far [expr {[[$iterm getInst] getOrient] eq "MX" ? $y > ($y0 + $y1) / 2 : $y < ($y0 + $y1) / 2}]
      if {$far} {
        return $bounds
      }
    }
  }
  return ""
}

proc pin_xy {iterm} {
  return [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}]
}

set planned_nets 0
set unplanned {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [string match u_rate_mux.u_*.u_cell [[$driver getInst] getName]]} {
    continue
  }
  if {[llength [lsearch -all -inline -regexp [lmap load $loads {[$load getMTerm] getName}] {^(CLK|GATE|GATE_N)$}]] > 0} {
    continue
  }
  lassign [pin_xy $driver] driver_x driver_y
  set driver_band [band_of $driver_x $driver_y]

  # loads in the edge channels, and side-channel loads that the driver reaches only across a macro
  set groups [dict create]
  foreach load $loads {
    lassign [pin_xy $load] x y
    set band [band_of $x $y]
    if {$band eq $driver_band || $band eq "west"} {
      continue
    }
    set read_macro [read_pin_macro $load]
    if {$read_macro ne "" && $driver_band eq "middle"} {
      dict lappend groups [list side {*}$read_macro] $load
    } elseif {$band eq "north" || $band eq "south"} {
      dict lappend groups $band $load
    } elseif {[crosses_macro $driver_x $driver_y $x $y]} {
      if {$band eq "side" && ($driver_band eq "middle" || $driver_band eq "west")} {
        dict lappend groups [list mouth [expr {round($x / 20.0)}] [expr {$y > $north_bottom}]] $load
      } else {
        lappend unplanned "[$net getName] from [[$driver getInst] getName] ($driver_band) to [[$load getInst] getName] ($band)"
      }
    }
  }
  if {[dict size $groups] == 0} {
    continue
  }
  incr planned_nets

  # the turn level with the driver, shared by both channels
  set source $net
  set turn_x [expr {$west_limit - 8.0}]
  if {[dict size [dict filter $groups key north south]] > 0} {
    if {$driver_band eq "middle"} {
      set source [add_repeater $net $turn_x $driver_y {}]
    } elseif {$driver_band ne "west"} {
      lappend unplanned "[$net getName] from [[$driver getInst] getName] ($driver_band) to its edge channel loads"
      set groups [dict remove $groups north south]
    }
  }
  dict for {key members} $groups {
    if {$key eq "north" || $key eq "south"} {
      set level [expr {$key eq "north" ? $north_top + 12.0 : $south_bottom - 14.0}]
      add_repeater $source $turn_x $level $members
    } elseif {[lindex $key 0] eq "mouth"} {
      lassign $key -> column upper
      set mouth [expr {$upper ? $north_bottom - 12.0 : $south_top + 10.0}]
      lassign [pin_xy [lindex $members 0]] x
      add_repeater $net $x $mouth $members
    } else {
      lassign $key -> x0 y0 x1 y1
      set upper [expr {$y0 > $north_bottom - 1.0}]
      set x [expr {$x1 + 20.0}]
      set beside {}
      set beyond {}
      foreach load $members {
        lassign [pin_xy $load] load_x load_y
        if {[band_of $load_x $load_y] eq "side"} {
          lappend beside $load
        } else {
          lappend beyond $load
        }
      }
      set mouth [add_repeater $net $x [expr {$upper ? $north_bottom - 12.0 : $south_top + 10.0}] $beside]
      if {[llength $beyond] > 0} {
        add_repeater $mouth $x [expr {$upper ? $north_top + 8.0 : $south_bottom - 10.0}] $beyond
      }
    }
  }
}
puts "place: $planned_nets nets planned with $planned_buffers repeaters"
foreach item $unplanned {
  puts "place: not planned, $item"
}
global_connect
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design_free
global_connect

# legal placement
# conb_1 beside some cells breaks npc.2, so it keeps a site clear on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_design_area
write_db $block_dir/3_place.odb
