First placement
===============

The first runs took the full RTL through the project's floorplan, power grid,
scan swap and timing-driven global placement, then detailed placement.

At LANES 4 (106,261 synthesized cells) timing-driven global placement ended
with a setup WNS of -0.68 ns and a TNS of -45.2 ns at ss in the flow's
constraints, and the resizer added 24% of cell area while placing::

   [INFO GPL-1013] Total timing-driven delta area: 311164.46 (+24.20%)
   [INFO GPL-1014] Final placement area: 1442207.35 (+12.15%)
   worst slack max -0.68
   tns max -45.24

LANES was then set to 3 (runs/synthesis_lanes.rst), and the rate mux's clock
cells and the core clock gate were moved beside the clock pins after global
placement, because the placer had spread them along their fanout. The LANES 3
floorplan is 2,833.6 x 1,898.6 um at 45.0% starting utilization, with a west
zone of 524 um, edge channels of 162 and 153 um and a central channel of
729 um. After detailed placement the mode hr meets setup at ss::

   Group                                  Slack
   --------------------------------------------
   gated clock                             4.73
   path delay                              8.23
   clk_hr                                  0.62
   clk_lr                                  9.67
   u_correlator.correlation[0][9]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.14   10.52    0.62 (MET)

In the flow's own SDC, which leaves test_mode and scan_en free so that the
shift paths are repaired too, the worst paths are the scan mux's gating check
(-0.88 ns, from test_mode) and the delay line's valid bits (-0.04 ns); neither
exists in the functional modes, where test_mode is held by case analysis.

=================  ================  ===================
figure             LANES 4, global   LANES 3, detailed
=================  ================  ===================
synthesized cells  106,261           94,504
setup WNS (hr)     -0.68 ns          +0.62 ns
setup TNS (hr)     -45.2 ns          0.00 ns
utilization        n/a               50.6%
=================  ================  ===================

In mode lr the same placement has a setup WNS of +3.57 ns and a TNS of 0 at
ss (flow/report.tcl with constraints/lr.sdc).

Every figure above has ideal clocks. Hold is not judged before the tree. The
shift mode was checked for unconstrained endpoints and unmatched constraints,
not for slack.
