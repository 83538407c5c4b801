set ::clock_tree_built 1
set start $::env(ECO_BASE)
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set begin [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# queries
# Register names end in the synthesis cell's type ($_DFFE_PP_ and the like), so a register is
# found by its name up to that suffix, and exactly one must match.
proc find_register {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco_faded: [llength $found] registers named $prefix*"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_faded: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc scan_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "eco_faded: [llength $found] scan inputs on [$net getName]"
  }
  return [lindex $found 0]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# released registers and nets
set detected [find_register $block {u_flywheel.tag_detected$}]
set bit16 [find_register $block {u_east.m_axis_tuser\[16\]$}]
set bit17 [find_register $block {u_east.m_axis_tuser\[17\]$}]
set masks {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend masks [find_register $block "u_peak.detect_kept_mask\\\[$bit\\\]\$"]
}

# The nets are read off the registers' pins, so each register must be of the kind that the
# reading assumes: tag_detected an enable flop, bits 16 and 17 plain flops that load at every
# edge of the core clock, whose stop holds them.
proc require_master {inst masters} {
  if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
    error "eco_faded: [$inst getName] is a [[$inst getMaster] getName], not one of $masters"
  }
}
require_master $detected {sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxbp_2 sky130_fd_sc_hd__sedfxtp_1}
require_master $bit16 {sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfxtp_2}
require_master $bit17 {sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfxtp_2}
foreach mask $masks {
  require_master $mask {sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxbp_2 sky130_fd_sc_hd__sedfxtp_1}
}

# accept drives tag_detected's data pin and the flywheel's decision its enable
set accept [pin_net $detected D]
set decision [pin_net $detected DE]
set flywheel_clock [pin_net $detected CLK]
set flywheel_scan_enable [pin_net $detected SCE]
set detected_q [pin_net $detected Q]
set flywheel_next [scan_successor $detected_q]

# bit 16 of the tag is 1, so its data pin is the tag strobe of the sample beat
set tag_strobe [pin_net $bit16 D]
set east_clock [pin_net $bit17 CLK]
set east_scan_enable [pin_net $bit17 SCE]
set bit17_q [pin_net $bit17 Q]
set east_next [scan_successor $bit17_q]

# the port's buffer and the tie cell that holds bit 19 at 0
set port [$block findBTerm {m_axis_tuser[19]}]
set port_buffer ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
set tie_net [pin_net $port_buffer A]
set tie ""
foreach iterm [$tie_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie [$iterm getInst]
  }
}
if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [llength [$tie_net getITerms]] != 2} {
  error "eco_faded: m_axis_tuser\[19\] is not held by a tie cell alone"
}
foreach iterm [$tie getITerms] {
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie_net && [[$iterm getNet] getSigType] eq "SIGNAL"} {
    error "eco_faded: the tie cell [$tie getName] drives more than bit 19"
  }
}
puts "eco_faded: accept [$accept getName], decision [$decision getName], tag strobe [$tag_strobe getName]"
puts "eco_faded: scan [$detected getName] -> [$flywheel_next getName], [$bit17 getName] -> [$east_next getName]"
puts "eco_faded: port buffer [$port_buffer getName], tie [$tie getName]"

set snapshot [eco_snapshot $block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# new cells and nets
# A cell and a net of one name make the SPEF's pin references ambiguous, so names are unique
# across both.
proc add_cell {block master name connections} {
  if {[$block findNet $name] ne "NULL"} {
    error "eco_faded: a net is named $name"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco_faded: no cell $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  puts "eco_faded: added $name ($master)"
  return $inst
}

proc add_net {block name} {
  if {[$block findInst $name] ne "NULL"} {
    error "eco_faded: a cell is named $name"
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco_faded: no net $name"
  }
  return $net
}

# any repetition faded, beside the detector's kept mask
set faded_low [add_net $block faded_low_n]
set faded_high [add_net $block faded_high_n]
set faded_any [add_net $block faded_any]
set mask_nets {}
foreach mask $masks {
  lappend mask_nets [pin_net $mask Q]
}
set cell_low [add_cell $block sky130_fd_sc_hd__nand4_1 eco_faded_low \
  [list A [lindex $mask_nets 0] B [lindex $mask_nets 1] C [lindex $mask_nets 2] D [lindex $mask_nets 3] Y $faded_low]]
set cell_high [add_cell $block sky130_fd_sc_hd__nand4_1 eco_faded_high \
  [list A [lindex $mask_nets 4] B [lindex $mask_nets 5] C [lindex $mask_nets 6] D [lindex $mask_nets 7] Y $faded_high]]
# The or2 drives 280 um to the flywheel. An or2_2 there read 0.50 ns of slew at ss, on the limit.
set cell_any [add_cell $block sky130_fd_sc_hd__or2_4 eco_faded_any [list A $faded_low B $faded_high X $faded_any]]

# the flywheel's faded register, loaded with tag_detected at each decision, and next in its chain
set faded_next [add_net $block faded_next]
set faded_q [add_net $block tag_faded]
set cell_next [add_cell $block sky130_fd_sc_hd__and2_1 eco_faded_next [list A $accept B $faded_any X $faded_next]]
set faded_register [add_cell $block sky130_fd_sc_hd__sedfxbp_1 {u_flywheel.tag_faded$_DFFE_PP_} \
  [list D $faded_next DE $decision CLK $flywheel_clock SCD $detected_q SCE $flywheel_scan_enable Q $faded_q]]
[$flywheel_next findITerm SCD] disconnect
[$flywheel_next findITerm SCD] connect $faded_q

# repeaters carry it across the core to the east output, 1.7 mm away, in legs of 300 um at most
# Ended on the and2's input, a 0.85 mm leg broke the met3 side-area antenna ratio by 3.3 times,
# which a diode beside the pin barely changed.
set leg_limit 300000
lassign [center $detected] west_x west_y
lassign [center $tie] east_x east_y
set legs [expr {int(ceil((abs($east_x - $west_x) + abs($east_y - $west_y)) / double($leg_limit)))}]
set repeaters {}
set leg_net $faded_q
for {set index 0} {$index <= $legs} {incr index} {
  set next_net [add_net $block faded_east_$index]
  lappend repeaters [add_cell $block sky130_fd_sc_hd__buf_4 eco_faded_repeater_$index [list A $leg_net X $next_net]]
  set leg_net $next_net
}
set east_near $leg_net

# bit 19's output register, after bit 17 in its chain, and the port path that bit 17 has
set bit19_next [add_net $block tuser_19_next]
set bit19_q [add_net $block tuser_19_q]
set bit19_delay_middle [add_net $block tuser_19_delay_middle]
set bit19_delayed [add_net $block tuser_19_delayed]
set cell_bit19 [add_cell $block sky130_fd_sc_hd__and2_1 eco_tuser_19_next [list A $tag_strobe B $east_near X $bit19_next]]
set bit19 [add_cell $block sky130_fd_sc_hd__sdfxtp_1 {u_east.m_axis_tuser\[19\]$_SDFF_PN0_} \
  [list D $bit19_next CLK $east_clock SCD $bit17_q SCE $east_scan_enable Q $bit19_q]]
[$east_next findITerm SCD] disconnect
[$east_next findITerm SCD] connect $bit19_q
# Bit 17's port path has a delay cell on each side of its buffer for the external hold at ff. One
# delay cell left bit 19 0.234 ns short of it, so two go in front of the buffer, since the port's
# own net stays as it is.
set delay_first [add_cell $block sky130_fd_sc_hd__dlygate4sd3_1 eco_tuser_19_delay_0 [list A $bit19_q X $bit19_delay_middle]]
set delay_second [add_cell $block sky130_fd_sc_hd__dlygate4sd3_1 eco_tuser_19_delay_1 [list A $bit19_delay_middle X $bit19_delayed]]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $bit19_delayed
puts "eco_faded: removed [$tie getName] and net [$tie_net getName]"
set tie_location [center $tie]
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# places
# Each new cell goes into the nearest run of filler cells wide enough for it, in its row's
# orientation, and only the fillers under it are removed. Every other cell stays where it is.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed {}

proc place_beside {inst target} {
  global block fillers site_width removed
  lassign $target target_x target_y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $target_y) > 30000 || ![dict exists $fillers $row_y]} {
      continue
    }
    set runs {}
    set run_start -1
    set run_end -1
    foreach filler [lsort -integer -index 0 [dict get $fillers $row_y]] {
      lassign $filler x_min x_max
      if {$x_min == $run_end} {
        set run_end $x_max
      } else {
        if {$run_end - $run_start >= $width} {
          lappend runs [list $run_start $run_end]
        }
        set run_start $x_min
        set run_end $x_max
      }
    }
    if {$run_end - $run_start >= $width} {
      lappend runs [list $run_start $run_end]
    }
    foreach run $runs {
      lassign $run run_start run_end
      set x [expr {$target_x - $width / 2}]
      set x [expr {max($run_start, min($x, $run_end - $width))}]
      set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y + [$row_box dy] / 2 - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $row_y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "eco_faded: no room for [$inst getName]"
  }
  lassign $best distance x y orient
  set kept {}
  foreach filler [dict get $fillers $y] {
    lassign $filler x_min x_max filler_inst
    if {$x_max > $x && $x_min < $x + $width} {
      lappend removed [$filler_inst getName]
      odb::dbInst_destroy $filler_inst
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $y $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco_faded: %s at %.2f %.2f %s, %.1f um from its target" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient [ord::dbu_to_microns $distance]]
}

proc midpoint {first second {share 0.5}} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [list [expr {int($x1 + $share * ($x2 - $x1))}] [expr {int($y1 + $share * ($y2 - $y1))}]]
}

# targets: the mask registers' middle, tag_detected, the east output's bits 16 to 18
set mask_center [center [lindex $masks 0]]
foreach mask [lrange $masks 1 end] {
  set mask_center [midpoint $mask_center [center $mask] [expr {1.0 / ([lsearch $masks $mask] + 1)}]]
}
set flywheel_center [center $detected]
place_beside $cell_low $mask_center
place_beside $cell_high $mask_center
place_beside $cell_any $mask_center
place_beside $cell_next $flywheel_center
place_beside $faded_register $flywheel_center
place_beside $bit19 $tie_location
place_beside $cell_bit19 [center $bit19]
place_beside $delay_first [center $bit19]
place_beside $delay_second [center $bit19]
for {set index 0} {$index <= $legs} {incr index} {
  place_beside [lindex $repeaters $index] [midpoint $flywheel_center [center $cell_bit19] [expr {double($index) / $legs}]]
}

# legal places and supplies, then the changed nets routed
# The final step fills what is left of the gaps.
global_connect
eco_legalize $block $snapshot
set touched [open $block_dir/eco_faded_nets.txt w]
foreach net [eco_changed_nets $block $snapshot] {
  puts $touched [$net getName]
}
close $touched
eco_route $block $snapshot $block_dir/logs/eco_faded_drc.rpt

# antennas
# repair_antennas legalizes its diodes among the fillers and fails, so each violation gets a
# diode beside its pin's cell in a run of fillers, and the net is routed again.
proc antenna_violations {report} {
  set found {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line] && [lsearch -exact $found [list $net $inst]] < 0} {
      lappend found [list $net $inst]
    }
  }
  close $file
  return $found
}

set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $block_dir/logs/eco_faded_antenna_$round.rpt
  set violations [antenna_violations $block_dir/logs/eco_faded_antenna_$round.rpt]
  puts "eco_faded: antenna round $round, [llength $violations] pins"
  if {[llength $violations] == 0} {
    break
  }
  set round_snapshot [eco_snapshot $block]
  global_route -start_incremental
  foreach violation $violations {
    lassign $violation net_name inst_name
    set diode [add_cell $block sky130_fd_sc_hd__diode_2 eco_faded_diode_$diodes [list DIODE [$block findNet $net_name]]]
    place_beside $diode [center [$block findInst $inst_name]]
    incr diodes
  }
  global_connect
  eco_legalize $block $round_snapshot
  eco_route $block $round_snapshot $block_dir/logs/eco_faded_drc.rpt
}
check_antennas -report_file $block_dir/logs/eco_faded_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  error "eco_faded: [ant::antenna_violation_count] antenna nets left"
}
puts "eco_faded: [llength $removed] fillers removed: [lsort $removed]"

puts "eco_faded: [expr {[llength [$block getInsts]] - $cells_before + [llength $removed] + 1}] cells added, $diodes of them diodes"
# the new cells' boxes, for the layout picture
set boxes [open $block_dir/eco_faded_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists [lindex $snapshot 1] [$inst getName]] || [string match FILLER_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $boxes [format "%.2f %.2f %.2f %.2f %s" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getName]]
}
close $boxes
puts "eco_faded: [expr {[clock seconds] - $begin}] s"
write_db $block_dir/5_eco_faded.odb
