set start $::env(BLOCK_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs
global_connect

# rate mux beside the clock pins
# The mux's clock cells and its flops stand next to clk_hr and clk_lr, where the tree starts, and
# stay fixed through global placement, so that the placer puts the mux's logic beside them. Moved
# only after placement, the flops left their logic some 950 um east, towards the users of
# stop_warning, and the half-cycle paths between them ran through a dozen wire buffers.
set clock_pin [lindex [[$block findBTerm clk_hr] getBPins] 0]
set mux_x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 10.0]}]
set mux_y [expr {[[$clock_pin getBBox] yMin] - [ord::microns_to_dbu 5.44]}]
set fixed {}
set slot 0
foreach inst [$block getInsts] {
  if {[string match u_rate_mux.u_*.u_cell [$inst getName]]} {
    $inst setLocation [expr {$mux_x + ($slot % 4) * [ord::microns_to_dbu 10.0]}] [expr {$mux_y + ($slot / 4) * [ord::microns_to_dbu 2.72]}]
    lappend fixed $inst
    incr slot
  }
}
set flop_y [expr {$mux_y + (($slot + 3) / 4) * [ord::microns_to_dbu 2.72]}]
set slot 0
foreach inst [$block getInsts] {
  if {[string match u_rate_mux.* [$inst getName]] && ![string match u_rate_mux.u_*.u_cell [$inst getName]]} {
    $inst setLocation [expr {$mux_x + ($slot % 6) * [ord::microns_to_dbu 14.0]}] [expr {$flop_y + ($slot / 6) * [ord::microns_to_dbu 2.72]}]
    lappend fixed $inst
    incr slot
  }
}

# write pipelines beside the banks
# Each bank's write registers stand in its edge channel: the data and the two low address bits
# under their pins, the rest of the address and the enable in the channel's corner west of the
# macro, below the west-edge pins that they drive. The enable's chip-select gate stands with it.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set row_height [ord::microns_to_dbu 2.72]
set pipeline_flops 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set edge [$box yMax]
    set outward 1
  } else {
    set edge [$box yMin]
    set outward -1
  }
  set corner 0
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(din0|addr0|csb0)} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set cells [list $driver]
    if {$pin eq "csb0"} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach other [[$input getNet] getITerms] {
            if {[$other isOutputSignal] && [string match *bank_write_enable* [[$other getInst] getName]]} {
              lappend cells [$other getInst]
            }
          }
        }
      }
    }
    set register [lindex $cells end]
    if {![string match *bank_write_* [$register getName]]} {
      error "write pipelines: $pin of [$macro getName] is driven by [$register getName]"
    }
    lassign [$iterm getAvgXY] -> pin_x pin_y
    if {[regexp {^(din0|addr0\[[01]\])} $pin]} {
      set step [expr {[scan [regsub {.*\[([0-9]+)\]} $pin {\1}] %d] % 3}]
      set x [expr {$pin_x - [[$register getMaster] getWidth] / 2}]
      set y [expr {$edge + $outward * (4 + $step) * $row_height}]
      set placements [list $register $x $y]
    } else {
      set x [expr {[$box xMin] - [ord::microns_to_dbu 36.0] + ($corner % 2) * [ord::microns_to_dbu 15.0]}]
      set y [expr {$edge + $outward * (4 + $corner / 2) * $row_height}]
      set placements [list $register $x $y]
      if {[llength $cells] > 1} {
        lappend placements $driver [expr {$x + [ord::microns_to_dbu 15.0]}] [expr {$edge + $outward * 3 * $row_height}]
      }
      incr corner
    }
    foreach {inst x y} $placements {
      if {$outward < 0} {
        set y [expr {$y - $row_height}]
      }
      $inst setLocation $x $y
      lappend fixed $inst
      if {$inst eq $register} {
        incr pipeline_flops
      }
    }
  }
}
# a copy must drive its bank alone, besides the scan chain and the chip-select gate
foreach inst [$block getInsts] {
  if {![string match *bank_write_* [$inst getName]] || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    set other [$load getInst]
    if {$other eq $inst || [$other isBlock] || [[$load getMTerm] getName] eq "SCD" || [lsearch -exact $fixed $other] >= 0} {
      continue
    }
    error "write pipelines: [$inst getName] also drives [$other getName]"
  }
}
puts "global place: $pipeline_flops write pipeline flops placed beside their banks"
if {$pipeline_flops != 252} {
  error "write pipelines: expected 252 flops, placed $pipeline_flops"
}
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# timing-driven global placement at the flow SDC's high-rate period
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
global_connect

report_worst_slack -max
report_tns
write_db $block_dir/3_1_global_place.odb
