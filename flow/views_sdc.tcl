set design shaula_acq
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
file mkdir $out

# libraries and database
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEWS_DB)

# parasitics from the corner views
# The port budgets are set against the register nearest the mean clock arrival, which the SDC
# picks when it is read, so the parasitics must be in place first.
read_spef -corner slow $out/${design}_ss_100C_1v60.spef
read_spef -corner fast $out/${design}_ff_n40C_1v95.spef

# mode constraints, resolved
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_SDC)]/$mode.sdc
# VIEWS_GRADE names the speed grade's views: empty at 83.33 MHz, _100mhz at 100 MHz
write_sdc -no_timestamp $out/${design}$::env(VIEWS_GRADE)_$mode.sdc
