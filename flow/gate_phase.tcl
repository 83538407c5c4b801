# Every gate must see clk_core in phase, through an even number of inverters from the core
# clock net.
if {![info exists core_net]} {
  set core_net [[[$block findInst u_rate_mux.u_core_merge.u_cell] findITerm Y] getNet]
}
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set inversions 0
  set steps 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne $core_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [incr steps] > 20} {
      error "clock tree: [$inst getName] is not reached from the core clock net"
    }
    if {[string match *clkinv* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$inversions % 2 != 0} {
    error "clock tree: [$inst getName] sees clk_core through $inversions inverters"
  }
}
puts "gate phase: every clock gate sees clk_core in phase"
