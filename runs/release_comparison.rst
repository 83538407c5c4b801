Release comparison
==================

tests/release_comparison/run_release_comparison.py compares the RTL in rtl/
with release 1.1's at every output port. Release 1.1 is read from git at run
time (commit 1ab5431, rtl/ with the faded ECO's rtl.patch from the same
commit), its modules and package are given the prefix ``release_1_1_``, and
Verilator builds both designs under one testbench
(tests/release_comparison/release_comparison_tb.sv). Both designs get the same
pins from the bench's start sequence on: the mux reset, the core reset, 400
idle slots and then one stimulus line per clk_hr edge at 12.0 ns. m_axis,
est_valid, est_data and scan_out are compared 0.5 ns after every rising and
every falling clk_hr edge. A run fails on any difference, and also when either
design does not lock on the first frame at its preamble or shows no tag for
the frame at n_pred. The check fails when the commit cannot be read or a patch
does not apply. The stimulus is written by
tests/release_comparison/release_cases.py into the build folder and is kept
only for a run that failed or differed.

The runs below were made on the RTL of commit 8bc3f86, which is release 1.2's
RTL (unchanged since c4463ee), with Verilator 5.046 and 4 jobs.

Early-preamble sweep
--------------------

Each run locks on a first preamble in ACQUIRE and puts a preamble ending
``e`` samples before n_pred - W in the next frame (specification, Power,
Restart and blanking). F = 4,096, miss_limit 3, min_kept 6 and the fade
threshold 8,192 are set by a packet on lines 0 to 7. A repetition carries 20 T
or 56 T (T = 639 or 228), and the payload is a tone whose windows hold about
0.86 T each, so misaligned end candidates such as p + 233 pass the threshold.
The generator fails a run in which a window without a preamble sample reaches
T (the highest was 0.969 T).

===== =============== ============================================ ================================= ======
set   W               e                                            preamble                          runs
===== =============== ============================================ ================================= ======
A     0, 8, 100, 255  481 to 560, each                             alone, and with a second preamble  1,280
                                                                   ending at n_pred
B     8, 255          200 to 480 every second, 568 to 800 every    alone                                684
                      eighth
===== =============== ============================================ ================================= ======

Every set is run at both strengths. All 1,964 runs take about a minute, so
the default run makes all of them.

========================================================= ======
frame at n_pred                                           runs
========================================================= ======
coasted by both designs                                    1,275
accepted at n_pred by both                                   640
accepted elsewhere in the window by both (n_pred - 254      49
to n_pred + 7, tail and misaligned end candidates)
outcomes differ                                                0
========================================================= ======

::

  sweep: 1964 runs in 63 s, 1964 equal at every port, 0 failed; payload windows up to 0.969 T

The 1,964 runs compared 15,087,334 clk_hr cycles and 9,957,366 m_axis beats.

Threshold packet
----------------

The case is the one of design review G3: F = 4,096, W = 0, T = 639, a
preamble at 20 T ending at n_pred - 481 and random payload below 0.44 T. A
burst ends at n_pred. Its last seven windows sum to 7.859 T, and its first
window has little correlation and a power of 740, so n_pred is a candidate
with that window faded and not with it kept (7.928 T against 8 T). The start
packet sets fade_threshold to 1,480. A one-beat packet lowering it to 370
replaces the payload sample on line n_pred + offset, for every offset from
-260 to -160, and one run has no packet.

The specification (Power, Threshold packets) leaves the outcome free for a
tlast from the previous frame's decision (here n_pred - 4,056) to edge
n_pred - W - 188. The check fails on any difference outside that span,
including the run without a packet, and reports the differences inside it.

============================ ========== ============ ============= ==========
tlast                        mismatches current      release 1.1   span
============================ ========== ============ ============= ==========
no packet                    0          accept       accept        not free
n_pred - 260 to n_pred - 251 0          coast        coast         free
n_pred - 250 to n_pred - 221 6          accept       coast         free
n_pred - 220 to n_pred - 188 0          accept       accept        free
n_pred - 187 to n_pred - 160 0          accept       accept        not free
============================ ========== ============ ============= ==========

The six mismatches of each differing run are the tag beat and the three
estimate beats of the frame at n_pred, each seen at both clock phases. The
observed span is exactly the specification's example, n_pred - 250 to
n_pred - 221, and lies inside the free span::

  threshold: outputs differ for tlast n_pred - 250 to n_pred - 221 (30 runs), inside the free span; the specification's example gives n_pred - 250 to n_pred - 221
  threshold: 102 runs, 0 failed
  run time 74 s, record in .../release_comparison/runs.txt
  release_comparison: pass, 0 failed runs

Planted fault
-------------

``--fault window_first_position`` applies
tests/release_comparison/faults/window_first_position.patch to the release 1.1
copy. The flywheel's window then misses its first position (remaining < 2W in
place of <= 2W), so a preamble on time at W = 0 is coasted. The run failed with
exit status 1:

======================== ============================================================
runs                     result
======================== ============================================================
sweep                    160 of 1,964 failed, every run of set A at W = 0 with a
                         second preamble, 6 mismatches each
threshold                29 of 102 failed, the run without a packet and every tlast
                         from n_pred - 187 to n_pred - 160
======================== ============================================================

::

  w0_e481_second_20t: FAIL 6 mismatches
    MISMATCH edge 7200 high, output line 4672: current m 1 070001 cd15ffcf est 1 08c50002fb680168 scan 00, release 1.1 m 1 050001 cd15ffcf est 0 0000000000000000 scan 00
  no packet                                 6  accept +0    coast        not free, FAIL
  release_comparison: FAIL, 189 failed runs

With the commit set to one that git cannot read, the check printed
``release 1.1 cannot be read from git: ... Not a valid object name`` and
failed with exit status 1.

Release 1.2
-----------

``--release 1.2`` compares the RTL with release 1.2's (commit c4463ee, which
holds the faded bit in its RTL, so no patch is applied) on the same stimulus.
Both designs are gated, so no tlast is free: every run of the sweep and of the
threshold case must be equal at every port, the threshold span included. The
runs below were made on the RTL of commit 48a81be (release 1.3's timing fixes:
sample_word, the correlator's carry-save group sums and component squares, the
normalize shift from the bits above the CORDIC input, centre_bits and the
derived detect offset), with 3 jobs::

  sweep: 1964 runs in 71 s, 1964 equal at every port, 0 failed; payload windows up to 0.969 T
    frame at n_pred coasted by both: 1275 runs
    frame at n_pred accepted at n_pred by both: 640 runs
    frame at n_pred accepted elsewhere in the window by both: 49 runs (peaks n_pred - 254 to n_pred + 7)
  threshold: release 1.2 is gated as well, so no tlast is free; runs with tlast n_pred - 260 to n_pred - 160 and one without a packet
    tlast                            mismatches  current      release 1.2  span
    no packet                                 0  accept +0    accept +0    not free
    n_pred - 260 to n_pred - 251              0  coast        coast        not free
    n_pred - 250 to n_pred - 160              0  accept +0    accept +0    not free
  threshold: no tlast gave a difference from release 1.2
  threshold: 102 runs, 0 failed
  release_comparison: pass, 0 failed runs

The tlast span n_pred - 250 to n_pred - 221, where release 1.1 coasts and the
gated designs accept, gives the same outcome in both gated designs. The
same runs with ``--period 10.0`` (clk_hr at 10.0 ns in both designs) were
equal as well, 1,964 and 102 runs with 0 failed.

With ``--fault window_first_position`` on the release 1.2 copy the check
failed with exit status 1. The sweep failed the same 160 runs as against
release 1.1, and the threshold case failed 92 of 102 runs, every run in which
the window's frame is accepted, because the faulty copy coasts it::

  sweep: 1964 runs in 81 s, 1804 equal at every port, 160 failed; payload windows up to 0.969 T
  no packet                                 6  accept +0    coast        not free, FAIL
  n_pred - 250 to n_pred - 160              6  accept +0    coast        not free, FAIL
  release_comparison: FAIL, 252 failed runs

Not checked
-----------

The runs against release 1.1 are in hr at 12.0 ns only, at LANES = 3, with
no rate switch, clock stop or reset after the start, and with one stimulus seed for each run. The
comparison is at the ports. The held candidates of the two detectors, which
the specification says differ no later than cycle n_pred - W - 209 with one
preamble in the frame, are not compared. The free span from the previous
decision to n_pred - 261 is not swept.
