set start $::env(BLOCK_DIR)/2_2_power.odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# scan flops in place of plain ones, the rate mux's own flops aside
# The mux's synchronizers stay out of the chains, so they are hidden from scan_replace by dont_touch.
set mux_cells [get_cells u_rate_mux.*]
set_dont_touch $mux_cells
scan_replace
unset_dont_touch $mux_cells

# chain order
# Flops are chained in name order, which keeps each register's bits and each unit's registers
# together, so that the chains follow the placement that the units get.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
set chains 8

# scan enable tree
# One net from scan_en to every scan flop stalls the resizer's delay calculation, so scan_en
# drives a two-level buffer tree with one leaf for every 32 flops in chain order.
proc drive_in_groups {block loads pin level} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set buffers {}
  for {set first 0} {$first < [llength $loads]} {incr first 32} {
    set name scan_enable_${level}_[expr {$first / 32}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    foreach load [lrange $loads $first [expr {$first + 31}]] {
      [$load findITerm $pin] connect $net
    }
    lappend buffers $buffer
  }
  return $buffers
}
set flop_insts [lmap name $flops {$block findInst $name}]
set leaves [drive_in_groups $block $flop_insts SCE leaf]
set branches [drive_in_groups $block $leaves A branch]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}
foreach buffer $branches {
  [$buffer findITerm A] connect $enable
}

# chains from scan_in[i] to scan_out[i]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set members [lrange $flops $first $last]

  # A chain must not end on a synchronizer's first stage, which may be metastable.
  if {[string match *first_stage* [lindex $members end]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source
  }
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm Q] connect $source
    }
  }

  # the last Q replaces the constant that held scan_out[i] low, whose buffer and tie go once unread
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$output getNet]
  $output disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  $output connect $source
  puts "scan chain $chain: [llength $members] flops"
}
global_connect

write_db $block_dir/2_floorplan.odb
