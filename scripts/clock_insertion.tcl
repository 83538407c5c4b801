# insertion delay and skew of clk_acq from its pin clock, at each corner
# usage: INSERTION_DB=... FLOW_SDC=constraints/hr.sdc openroad -exit scripts/clock_insertion.tcl
set ::clock_tree_built 1
set start $::env(INSERTION_DB)
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

set insertion_limit 3.5
set skew_limit 0.6
set failures 0

foreach corner {slow fast} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks clk_acq] -scenes $corner -digits 3
  set report [sta::redirect_string_end]
  puts $report

  # the first rise-to-rise block holds the latency and the skew
  set latency ""
  set skew ""
  foreach line [split $report "\n"] {
    if {$latency eq "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high]} {
      set latency [list $low $high]
    }
    if {$skew eq "" && [regexp {^\s*([-0-9.]+)\s+skew\s*$} $line -> value]} {
      set skew $value
    }
  }
  if {$latency eq "" || $skew eq ""} {
    puts "clock_insertion: $corner: no latency report for clk_acq"
    incr failures
    continue
  }

  set high [lindex $latency 1]
  set verdict [expr {$high <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts "clock_insertion: $corner: insertion [lindex $latency 0] to $high ns (limit $insertion_limit), skew $skew ns (limit $skew_limit): $verdict"
}

if {$failures > 0} {
  puts "clock_insertion: $failures failed"
  exit 1
}
puts "clock_insertion: passed"
