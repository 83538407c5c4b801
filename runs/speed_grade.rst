100 MHz speed grade: measurement
=================================

Release 1.2's RTL was synthesized and placed with the 100 MHz grade's flow
constraints (clk_hr 10.0 ns, 0.30 ns of setup uncertainty, hr port budgets of
4.5 and 4.0 ns, test_mode held by case analysis), in a clean clone of commit
8bc3f86 on eight threads. Synthesis gave 94,581 cells (release 1.2, at 12 ns:
94,575). The tree stage and its repair then ran on that placement. Every
figure below is `make endpoint-table` (scripts/endpoint_table.tcl) at ss,
which times each mode's sign-off SDC with HR_PERIOD at 10.0 and groups the
failing endpoints by the unit of their start and end points. Depth counts the
cells on the worst path of the group, buffers included.

Placement
---------

Release 1.2's own placement, made against 12 ns, read -0.985 ns in hr when
timed at 10 ns (108 failing endpoints), and +0.96 ns at 12 ns. Placed
against 10 ns, the placer's repair left six:

=======  ============  ============  =========  =====  ===============================================================
slack    start         end           endpoints  depth  worst path
=======  ============  ============  =========  =====  ===============================================================
-0.454   u_correlator  u_correlator  4          34     u_correlator.window[15][3] to u_correlator.group_sum[2][58]
-0.262   u_search      u_search      1          38     u_search.u_frequency.magnitude[1] to normalize_shift[3]
-0.112   u_config      u_correlator  1          31     u_config.beat_user to u_correlator.component_square[2][13]
=======  ============  ============  =========  =====  ===============================================================

lr and shift had no failing endpoint (worst +3.18 ns, on paths bounded to
one high-rate period). The two clock gates' enables had +6.417 ns (search
gate, from the core reset synchronizer, five cells) and +8.314 ns (live
gate, one cell) in hr, before the tree stage splits them.

Clock tree and its repair
-------------------------

The tree stage puts 512 copies of the search gate in the east columns. Before
the repair, their shared enable net read -24.347 ns in hr, -9.839 ns in lr
and -14.061 ns in shift (from the rst_n pin through the test-mode bypass).
After the tree's repair (4_2_setup.odb, propagated clocks, placement
estimates):

=======  ============  ============  =========  =====  ===============================================================
slack    start         end           endpoints  depth  worst path
=======  ============  ============  =========  =====  ===============================================================
-0.208   u_correlator  u_correlator  8          36     u_correlator.window[7][16] to u_correlator.group_sum[1][83]
-0.200   u_search      u_search      1          38     u_search.u_frequency.magnitude[1] to normalize_shift[3]
-0.009   u_config      u_correlator  1          32     u_config.beat_user to u_correlator.component_square[0][13]
=======  ============  ============  =========  =====  ===============================================================

The search gate's enables then read +0.168 ns in hr, through 18 cells from
u_reset.u_sync.data_out (the synchronizer, the enable's logic and the
buffer tree to the 512 copies). lr and shift had no failing endpoint.

In the flow's own SDC, where scan_en is free for the shift paths' hold repair,
2,548 more endpoints failed, all of them scan flop SCE pins fed from the
scan_en port (worst -0.387 ns, at u_east.est_data[34]). Every sign-off mode
holds scan_en by case analysis, so the flow SDC now leaves scan_en's setup
paths out and keeps their hold.

Decisions
---------

The three failing groups are the same at each step and are fixed in the RTL:
the correlator's window-to-group-sum adder tree, the frequency estimator's
magnitude-to-normalization shift, and the configuration beat's fan-out into
the correlator's squares. No clock-gate enable fails after the tree's repair,
so the gates' enable logic stays as release 1.2 has it.
