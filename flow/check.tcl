set start $::env(CHECK_DB)
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set failures {}

# unconstrained endpoints
set report $::env(BLOCK_DIR)/logs/unconstrained_$mode.txt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set endpoints [llength [regexp -all -inline -line {^\s+\S+} [read $stream]]]
close $stream
if {$endpoints > 0} {
  lappend failures "$endpoints unconstrained endpoints, listed in $report"
}

# macros: placed and fixed inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "$name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

# supplies: every supply pin on VDD or VSS, and each grid in one piece
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr floating
      }
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL $mode: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check $mode: no unconstrained endpoint, [llength $macros] legal macros, every supply pin connected"
