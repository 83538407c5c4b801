# stand-in clock gates on a placement of the ungated RTL, for a trial of the tree stage
# usage: TRIAL_PLACE=.../3_place.odb TRIAL_DIR=... openroad -exit scripts/tree_trial_gates.tcl
read_db $::env(TRIAL_PLACE)
set block [ord::get_db_block]
set db [ord::get_db]
set core_net [[[$block findInst u_rate_mux.u_core_merge.u_cell] findITerm Y] getNet]
set test_net [[$block findBTerm test_mode] getNet]

# Each gate takes the core clock loads whose names match, and stands at their centroid.
proc stand_in {name enable patterns} {
  global block db core_net test_net
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdlclkp_4] $name]
  [$inst findITerm CLK] connect $core_net
  [$inst findITerm GATE] connect [[[$block findInst $enable] findITerm Q] getNet]
  [$inst findITerm SCE] connect $test_net
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm GCLK] connect $net
  set count 0
  set x 0
  set y 0
  foreach iterm [$core_net getITerms] {
    set load [$iterm getInst]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$load getName]]} {
        set matched 1
      }
    }
    if {$load eq $inst || !$matched} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    incr count
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  if {$count == 0} {
    error "tree trial: no loads for $name"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  puts "tree trial: $name drives $count registers"
}

proc first_match {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "tree trial: nothing matches $pattern"
}

stand_in u_search_gate.u_cell [first_match u_search.busy*] \
  {u_search.u_lane* u_search.u_frequency* u_search.best_* u_search.offset_product* u_search.lane_* u_search.sample_data* u_search.next_rate*}
stand_in u_live_gate.u_cell [first_match u_flywheel.locked*] {u_correlator.* u_combiner.*}

detailed_placement
file mkdir $::env(TRIAL_DIR)
write_db $::env(TRIAL_DIR)/3_place.odb
