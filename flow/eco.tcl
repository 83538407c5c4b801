# Every net's pins, with their cells' masters and places, so that a net whose pins changed or
# moved can lose its old wires before the incremental route.
proc eco_snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [eco_net_pins $net]
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return [list $nets $masters]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc eco_changed_nets {block snapshot} {
  set before [lindex $snapshot 0]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# legalization
# Cells that kept their master are locked, so that only new and resized cells move.
proc eco_legalize {block snapshot} {
  set masters [lindex $snapshot 1]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    # Tie cells stay free, so that the legalizer keeps their padding from the new cells. Locked,
    # a tie cell on release 1.2's first gated run ended up against a new cell and failed the
    # padding check.
    if {$master eq "sky130_fd_sc_hd__conb_1"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# incremental route of the nets that changed
proc eco_route {block snapshot drc_report} {
  set changed [eco_changed_nets $block $snapshot]
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] nets changed"
  global_route -end_incremental -allow_congestion
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  puts "eco: [drt::detailed_route_num_drvs] router violations"
}

# antennas, repaired and routed again up to three times
# The wires come from the detailed router, so each repair takes one iteration. The diodes'
# incremental route allows congestion, as eco_route's does: without it the router marks every
# guide congested when any gcell overflows, and detailed_route refuses them (DRT-0352). At 10 ns
# the slew stage's incremental route of development run 2 left 22 gcells over capacity by one, all
# in one region of 100 by 45 um at (459-559, 621-662) um, west of the south-west macro's top edge,
# where a dense cluster of arithmetic cells stands and 13 of the stage's 31 data-net repeaters went
# (464-593, 608-685 um); the detailed router had just routed the stage's nets there with no
# violation.
proc eco_antennas {block_dir stage} {
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas
    set count [ant::antenna_violation_count]
    puts "eco: antenna round $round, $count nets"
    if {$count == 0} break
    repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
    detailed_route -output_drc $block_dir/logs/${stage}_drc.rpt -verbose 1
    puts "eco: [drt::detailed_route_num_drvs] router violations"
  }
  check_antennas -report_file $block_dir/logs/${stage}_antenna.rpt
  puts "eco: [ant::antenna_violation_count] antenna nets"
}
