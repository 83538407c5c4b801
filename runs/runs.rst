Runs
====

One row for each run of the flow that decided something. WNS and TNS are setup
figures at ss_100C_1v60 in mode hr with ideal clocks and placement parasitics,
in ns. Hold, overflow and DRC are not measured before routing.

===========================  ==================  ======  ======  ====  ========  ===  ===============
run                          stage reached       WNS     TNS     hold  overflow  DRC  std-cell area
===========================  ==================  ======  ======  ====  ========  ===  ===============
synthesis sweep, LANES 3-6   synthesis           n/a     n/a     n/a   n/a       n/a  see record
first placement, LANES 4     global placement    -0.68   -45.2   n/a   n/a       n/a  1.44 mm2 placed
first placement, LANES 3     detailed placement  +0.62   0.00    n/a   n/a       n/a  0.96 mm2 (51%)
trial tree 1, LANES 3        trial clock tree    -3.88   -3.88   n/a   n/a       n/a  insertion 11.1 ns
trial tree 2, LANES 3        trial clock tree    n/a     n/a     n/a   n/a       n/a  insertion 8.26 ns
===========================  ==================  ======  ======  ====  ========  ===  ===============

Records: synthesis_lanes.rst, placement_first.rst, trial_clock_tree.rst.
