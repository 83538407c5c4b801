# The clock spine's nets on a routed layout at ss: for each tree cell that a clock_spine* net
# drives, the range of clk_acq register arrivals below it, and the slew at every pin of every
# spine net. A report for choosing the tree's structure; it judges nothing (sign-off's electrical
# and the insertion script do), and it stops with an error when it finds no spine net, no
# register or a parasitics file that it cannot read.
# usage: SPINE_DB=final.odb SPINE_SPEF=<ss SPEF> SPINE_SDC=<mode SDC> openroad -exit scripts/spine_report.tcl
# Arrivals and slews are OpenSTA's slew_max and arrival_max_rise without derate.
set ::clock_tree_built 1
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(SPINE_DB)
read_sdc $::env(SPINE_SDC)
if {[catch {read_spef $::env(SPINE_SPEF)} message]} {
  puts "spine_report: cannot read $::env(SPINE_SPEF): $message"
  exit 1
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set block [ord::get_db_block]

proc tree_cell {inst} {
  return [regexp {^sky130_fd_sc_hd__(clkinv|clkbuf|clkdlybuf4s|sdlclkp)} [[$inst getMaster] getName]]
}

set registers [all_registers -clock [get_clocks clk_acq] -clock_pins]
if {[llength $registers] == 0} {
  puts "spine_report: no clk_acq register clock pin"
  exit 1
}
array unset sink_pin
foreach pin $registers {
  set sink_pin([sta::sta_to_db_pin $pin]) $pin
}

# register clock pins below a tree cell, through tree cells only
proc sinks_below {inst} {
  set sinks {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[tree_cell $load] && [[$iterm getMTerm] getName] in {A CLK}} {
            lappend next $load
          } elseif {[info exists ::sink_pin($iterm)]} {
            lappend sinks $::sink_pin($iterm)
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc arrival_range {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [format "%.4f to %.4f ns, %d pins" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

set spine {}
foreach net [$block getNets] {
  if {[string match clock_spine* [$net getName]]} {
    lappend spine [$net getName]
  }
}
set spine [lsort $spine]
if {[llength $spine] == 0} {
  puts "spine_report: no clock_spine net in $::env(SPINE_DB)"
  exit 1
}

foreach name $spine {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![tree_cell $inst]} continue
    set sinks [sinks_below $inst]
    if {[llength $sinks] == 0} continue
    lassign [$iterm getAvgXY] found x y
    puts [format "spine_report: %-26s load %-22s %-30s x %5.0f um, registers %s" $name [$inst getName] \
      [[$inst getMaster] getName] [ord::dbu_to_microns $x] [arrival_range $sinks]]
  }
}
puts "spine_report: all clk_acq registers [arrival_range $registers]"

foreach name $spine {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    puts [format "spine_report: %-26s pin %-34s %-30s slew %.4f ns" $name [get_full_name $pin] \
      [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin slew_max]]
  }
}
