# tree trim
# The columns are balanced on estimates as they are built. Here every register's clock arrival is
# read on placement parasitics at ss, and the west columns' padding buffers and gates, the east
# columns' roots, the channel branches' heads and the ungated chain's delay cell are resized one
# at a time wherever that narrows the spread. Sourced by the tree's repair stage, whose session has
# the slow corner alone and the clocks propagated.
# With the middle inverter a clkinv_8, the middle columns' clkbuf_8 padding held the latest pins
# (release 1.3's second recorded attempt: 3.225 ns at ss, routed skew 0.600 ns), so the padding
# may also grow to a clkbuf_16.
set trim_choices {
  clkbuf {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2}
  sdlclkp {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
  clkdlybuf {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2}
  clkinv {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
}
# a choice that leaves a slower edge than this on its own output is not taken
set trim_slew [expr {[info exists ::env(TRIM_SLEW)] ? $::env(TRIM_SLEW) : 0.40}]

# The tree's own cells, by master, since a register can also be named clock_* (clock_resumed).
proc tree_cell {inst} {
  return [regexp {^sky130_fd_sc_hd__(clkinv|clkbuf|clkdlybuf4s|sdlclkp)} [[$inst getMaster] getName]]
}

# register and macro clock pins below a tree cell
proc sinks_below {inst} {
  set sinks {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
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
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set db [ord::get_db]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
array unset sink_pin
foreach pin [all_registers -clock [get_clocks clk_acq] -clock_pins] {
  set sink_pin([sta::sta_to_db_pin $pin]) $pin
}

# trimmed stages: west padding buffers and gates, and the ungated chain's first delay cell
set stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_pad_* $name] && [string match *clkbuf* $master]} {
    lappend stages [list $inst clkbuf]
  } elseif {[string match *sdlclkp* $master]} {
    # a column's gate, which drives one tree cell rather than registers
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match clock_* [[lindex $loads 0] getName]]} {
      lappend stages [list $inst sdlclkp]
    }
  }
}
# east column roots, which hang from the spine with no padding, and the heads of the channel
# branches with their copies
set channel_heads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_split_* $name] && ![string match clock_split_net_* $name]} {
    lappend stages [list $inst clkinv]
    lappend channel_heads [[$inst findITerm A] getNet]
  }
}
foreach inst [$block getInsts] {
  if {![string match clock_core_* [$inst getName]] || ![string match *clkinv* [[$inst getMaster] getName]]} {
    continue
  }
  set source [[$inst findITerm A] getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^clock_spine_(far_|mid_)?[0-9]+$} [[$iterm getInst] getName]]} {
      lappend stages [list $inst clkinv]
    }
  }
  if {$source in $channel_heads} {
    lappend stages [list $inst clkinv]
  }
}
set free_delay [lindex [lsort [lmap inst [$block getInsts] {expr {[string match clock_free_delay_* [$inst getName]] ? [$inst getName] : [continue]}}]] 0]
if {$free_delay ne ""} {
  lappend stages [list [$block findInst $free_delay] clkdlybuf]
}

set trimmed {}
foreach stage $stages {
  lassign $stage inst kind
  lappend trimmed [list $inst $kind [sinks_below $inst]]
}
set trimmed_pins [concat {*}[lmap stage $trimmed {lindex $stage 2}]]
array unset is_trimmed
foreach pin $trimmed_pins {
  set is_trimmed($pin) 1
}
set fixed {}
foreach {iterm pin} [array get sink_pin] {
  if {![info exists is_trimmed($pin)]} {
    lappend fixed $pin
  }
}
puts "tree trim: [llength $trimmed] stages over [llength $trimmed_pins] pins, [llength $fixed] pins under none"

# The stage that holds the earliest or the latest pin takes the size that narrows the spread
# most, or, where several stages share that extreme, the size that brings its own pins nearest
# the middle without widening it. The wires are estimated again after each change, because a cell
# swap drops the parasitics of its nets and their pins then read over 0.2 ns early.
proc trim_cost {all_pins pins} {
  lassign [arrival_range $all_pins] low high
  lassign [arrival_range $pins] own_low own_high
  return [list [expr {round(1000.0 * ($high - $low))}] [expr {abs(($own_low + $own_high) - ($low + $high)) / 2.0}]]
}
proc cheaper {a b} {
  return [expr {[lindex $a 0] < [lindex $b 0] || ([lindex $a 0] == [lindex $b 0] && [lindex $a 1] < [lindex $b 1] - 0.005)}]
}
set all_pins [concat $fixed $trimmed_pins]
set tried {}
for {set step 0} {$step < 30} {incr step} {
  lassign [arrival_range $all_pins] low high
  set candidates {}
  foreach stage $trimmed {
    lassign $stage inst kind pins
    lassign [arrival_range $pins] own_low own_high
    if {($own_low - $low < 0.005 || $high - $own_high < 0.005) && [$inst getName] ni $tried} {
      lappend candidates $stage
    }
  }
  if {[llength $candidates] == 0} {
    break
  }
  # the stage with the fewest pins at the extreme
  set stage [lindex [lsort -integer -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $candidates] 0]
  lassign $stage inst kind pins
  lappend tried [$inst getName]
  set before [[$inst getMaster] getName]
  set best $before
  set best_cost [trim_cost $all_pins $pins]
  foreach master [dict get $trim_choices $kind] {
    if {$master eq $before} {
      continue
    }
    $inst swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set pin [get_pins -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set cost [trim_cost $all_pins $pins]
    if {$slew <= $trim_slew && [cheaper $cost $best_cost]} {
      set best $master
      set best_cost $cost
    }
  }
  $inst swapMaster [$db findMaster $best]
  estimate_parasitics -placement
  if {$best ne $before} {
    puts [format "tree trim: %s %s -> %s, %d pins, spread %.3f ns" [$inst getName] $before $best [llength $pins] \
      [expr {[lindex $best_cost 0] / 1000.0}]]
  }
}
lassign [arrival_range [concat $fixed $trimmed_pins]] low high
puts [format "tree trim: all pins %.3f to %.3f ns at ss on placement parasitics, spread %.3f ns" $low $high [expr {$high - $low}]]

# the SDC's derates again
read_sdc $::env(FLOW_SDC)
