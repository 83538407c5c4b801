ECO faded
=========

The faded ECO (Shaula-ACQ ECO faded) adds m_axis_tuser bit 19 to release
1.0's final database. This record covers the ECO's development builds on the
sixth pass's database and the recorded run that makes release 1.1.

Development
-----------

The development builds ran `make eco` on the sixth pass's final database
(commit f0e378c, the same design and layout as release 1.0) at 4, 6 and 8
threads. Each found one fault, fixed before the recorded run:

- The first layout carried tag_faded east in two legs of 0.85 mm on buf_8
  repeaters, the second ending on eco_tuser_19_next's input. The router left
  one antenna violation there, met3 side area 11,024 against 3,313::

     Net: eco_faded_east_1
       Pin:   eco_tuser_19_next/B (sky130_fd_sc_hd__and2_1)
         Layer: met3
           Partial area ratio: 11024.25
           Required ratio: 3312.80 (Side area) (VIOLATED)

  repair_antennas inserted 11 diodes and could not legalize them among the
  fillers (DPL-0036). A diode placed beside the pin by the script raised the
  allowed ratio to 3,487 only. The legs are now at most 300 um, each ending
  on a buf_4's input, and no antenna violation is left.
- A cell and a net were both named eco_faded_any, and the hand-off view
  session could not resolve the SPEF's pin references (STA-1652, ``pin
  eco_faded_any:46 not found``), which failed the view stage. New nets now
  have names of their own, and the script fails on a name that a cell or a
  net already has.
- With one delay cell in bit 19's port path, hold at ff missed the external
  hold, in flow/eco_faded_check.tcl (-0.234 ns, flow constraints) and in the
  sign-off run of that build (-0.236, -0.239 and -0.232 ns in hr, lr and
  shift). Bit 17's path has two delay cells, and bit 19's now has two as
  well.
- At 8 threads the or2_2 that drives the 280 um net into the flywheel read
  0.50 ns of slew at ss, on the limit, and the check failed the stage. It is
  an or2_4 now.

That build's sign-off run also showed that the [frozen] check does not count
filler cells: with the removed fillers named under except it failed on 33
names that match no change. They are listed below instead.

Recorded run
------------

The ECO ran in the recorded run of release 1.1 (commit 1ab5431, 12 threads,
runs/release_1_1.rst) on release 1.0's final database, rebuilt in the same
clean clone. The stage took 339 s. Each cell went into a run of fillers near
its target, and one round of routing left no router or antenna violation::

   eco_faded: accept _006421_, decision net32816, tag strobe _005704_
   eco_faded: scan u_flywheel.tag_detected$_DFFE_PP_ -> u_flywheel.countdown\[0\]$_SDFFE_PP0P_,
     u_east.m_axis_tuser\[17\]$_SDFF_PN0_ -> u_east.m_axis_tuser\[18\]$_SDFF_PN0_
   eco_faded: port buffer _160811_, tie _160811__1
   eco: 34 nets changed
   eco: 0 router violations
   eco_faded: antenna round 1, 0 pins
   eco_faded: 17 cells added, 0 of them diodes

============================== ============== ==================== =============
cell                           type           place (um)           from target
============================== ============== ==================== =============
eco_faded_low                  nand4_1        787.06 696.32 R0     1.3 um
eco_faded_high                 nand4_1        787.06 699.04 MX     2.0 um
eco_faded_any                  or2_4          783.84 699.04 MX     4.7 um
eco_faded_next                 and2_1         1062.14 731.68 MX    2.7 um
u_flywheel.tag_faded           sedfxbp_1      1056.16 728.96 R0    5.4 um
eco_faded_repeater_0           buf_4          1061.68 739.84 R0    5.7 um
eco_faded_repeater_1 to _6     buf_4          1306.86 761.60 to    0.5 to 2.8 um
                                              2531.84 889.44
eco_faded_repeater_7           buf_4          2781.62 916.64 MX    3.9 um
u_east.m_axis_tuser[19]        sdfxtp_1       2774.26 919.36 R0    20.2 um
eco_tuser_19_next              and2_1         2777.94 916.64 MX    2.7 um
eco_tuser_19_delay_0           dlygate4sd3_1  2777.02 922.08 MX    3.0 um
eco_tuser_19_delay_1           dlygate4sd3_1  2778.40 924.80 R0    6.6 um
============================== ============== ==================== =============

m_axis_tuser[19]'s register is 20 um from the removed tie cell, since the
rows beside bits 17 and 18 have no wider run of fillers. It shares the leaf
net clock_core_net_809 with bits 17 and 18. tag_faded shares
clock_core_net_506 with tag_detected.

Both registers are scan flops. The scan flush on the ECO's netlist traced
u_east.m_axis_tuser[19] as flop 179 of chain 0 and u_flywheel.tag_faded as
flop 1,586 of chain 2. Those two chains have 1,763 flops now, as four others
had already, and all eight flush (tests/scan_flush, 9 of 9).

The ECO removed the tie cell _160811__1 and 34 filler cells (FILLER_252_1682,
FILLER_252_1690, FILLER_253_1681, FILLER_253_1689, FILLER_253_1693,
FILLER_264_2271, FILLER_264_2279, FILLER_264_2287, FILLER_264_2295,
FILLER_264_2303, FILLER_265_2281, FILLER_265_2289, FILLER_268_2283,
FILLER_268_2291, FILLER_276_2815, FILLER_276_2823, FILLER_285_3352,
FILLER_295_3882, FILLER_295_3890, FILLER_305_4416, FILLER_305_4420,
FILLER_314_4951, FILLER_323_5477, FILLER_323_5485, FILLER_323_5487,
FILLER_333_6017, FILLER_333_6025, FILLER_334_6008, FILLER_334_6016,
FILLER_334_6024, FILLER_334_6028, FILLER_335_6009, FILLER_335_6017,
FILLER_336_6018), and the final step placed 38 fillers in what was left of
their gaps. The configuration's reason text gave 33 fillers in the recorded
run, from the development build before the second delay cell, and was
corrected after it. No other cell moved.

The nets that the ECO connected are the eight kept mask nets, accept
(_006421_), the decision enable (net32816), the tag strobe (_005704_),
tag_detected, net196 (bit 17's Q), the scan enable nets net50430 and
net50836, the leaf nets clock_core_net_506 and clock_core_net_809, and 19 new
nets. Sign-off counts 41 nets routed again, so the router moved the wires of
seven more.

[frozen] and the ECO's goals
----------------------------

The [frozen] table of signoff/shaula_acq_faded.toml starts from release 1.0's
final database and keeps ports, pins, pin order, outline, placement and the
clock tree, with the two new registers (clock tree sinks) and the tie cell
(placement) under except. It passed 7 of 7.

================================= =================== ================
figure                            goal                release 1.1
================================= =================== ================
cells_added                       17 at most          17
cells_removed                     1 at most           1
cells_moved                       0                   0
cells_resized                     0                   0
nets_rerouted                     45 at most          41
setup_slack_ns                    0.103 at least      0.123081
hold_slack_ns                     0.034 at least      0.054273
================================= =================== ================

Before and after
----------------

Sign-off figures of the recorded run, release 1.0's configuration on the
rebuilt release 1.0 and the ECO's on its layout:

=================================== ============ ============
figure                              release 1.0  release 1.1
=================================== ============ ============
setup slack, hr ss (worst)          +0.123397    +0.123081
setup slack, lr and shift ss        +2.63225     +2.63225
hold slack, hr, lr, shift ff        +0.054272    +0.054273
hold slack, hr ss                   +0.33498     +0.334963
slew and capacitance                28 of 28     28 of 28
registers                           14,128       14,130
placed cells                        116,789      116,805
cell area (um2)                     973,291      973,466
wire length (um)                    3,767,408    3,769,918
vias                                757,575      757,748
power (mW, workload)                183.658      183.669
clock skew (ns)                     0.4476       0.4475
=================================== ============ ============

flow/eco_faded_check.tcl in the same run read setup through the touched nets
+0.459 ns at ss and hold +0.082 ns at ff, no slew or capacitance violation on
them, and the block's worst slacks unchanged (+0.123 ns and +0.055 ns).
runs/reports/eco_faded_paths.txt gives the paths into and out of the new
registers: setup into m_axis_tuser[19] +1.114 ns and to its port +3.415 ns
at ss, hold into tag_faded's scan input +0.231 ns, from it to its chain
successor +0.093 ns and at the port +0.103 ns at ff.

Not checked
-----------

The script's cell-type guards were not run on a netlist that breaks them.
The ECO's sign-off mutants placed no mutant in the new logic. The faults put
on bit 19 by hand, listed in runs/own_checks.rst (Faded tag bit), stand in
for them.
