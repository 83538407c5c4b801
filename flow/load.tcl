set design shaula_acq
set block_dir $::env(BLOCK_DIR)

# libraries
# A stage that repairs one kind of check loads only its corner, because with both corners in one
# session a generated clock's latency mixes them and hold is judged against the slow strobe.
set corners [expr {[info exists ::env(LOAD_CORNERS)] ? $::env(LOAD_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# design, from the netlist or from the last stage's database
if {[file extension $start] eq ".v"} {
  read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $start
  link_design $design
} else {
  read_db $start
}

# constraints and wire models
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# cells kept out of repair: probes carry shapes on every layer, lpflow cells serve other domains
set dont_use {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}

# Until the tree is built the clock nets are ideal and flops keep their size. The core clock alone
# drives every flop, so a resized flop would send the resizer through a delay update of all of them.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_ideal_network [get_ports {clk_hr clk_lr scan_clk}]
  set_ideal_network [get_pins {u_rate_mux.u_acq_merge.u_cell/Y u_rate_mux.u_core_merge.u_cell/Y}]
  lappend dont_use */sky130_fd_sc_hd__*df*_2 */sky130_fd_sc_hd__*df*_4
}
set_dont_use [get_lib_cells $dont_use]

# wires, then the constraints again
# The SDC's port budgets count from a reference pin that at_mean_arrival picks from the arrivals
# as the SDC is read. Read before any wires, it picked a pin 0.6 ns late at global route on the
# fourth pass. So a stage after the tree reads the SDC again once its wires are in, and the wires
# once more, because a load set after them is timed wrongly.
proc read_wires {args} {
  uplevel #0 $args
  read_sdc $::env(FLOW_SDC)
  uplevel #0 $args
}

# slew, capacitance and fanout repair with test_mode free
# repair_design passes over nets that case analysis holds, and the flow SDC holds test_mode at 0.
# The tree stage's 520 gate copies take their test enable from test_mode, and with it held the
# release 1.3 development run reached its slew stage with 40 ns on those SCE pins. The repair
# therefore runs with test_mode free, and its case analysis is set again for the timing repair.
proc repair_design_free {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}
