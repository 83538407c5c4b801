# speed grade
# The high-rate period is the speed grade's: 12.0 ns at 83.33 MHz, 10.0 ns at 100 MHz. Each sign-off
# configuration sets HR_PERIOD in the vars of its modes, and flow/config.mk exports it to the flow.
# Every bound of one high-rate period and the hr port budgets (45% and 40% of it) follow from it.
if {![info exists ::env(HR_PERIOD)]} {
  error "grade.sdc: HR_PERIOD is not set"
}
set hr_period $::env(HR_PERIOD)
if {$hr_period ni {12.0 10.0}} {
  error "grade.sdc: HR_PERIOD $hr_period is neither grade's period"
}
set hr_input_max [format %.2f [expr {0.45 * $hr_period}]]
set hr_output_max [format %.2f [expr {0.40 * $hr_period}]]
