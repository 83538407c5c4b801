Release 1.3 RTL: detect offset and verification
================================================

The timing fixes of release 1.3 (commits 05673a8 to 044208d) add registers
beside the live path and in the search, but no stage on it. sample_word is
loaded at the edge that loads the beat registers, the carry-save reduction and
the nibble squares keep their registers, the normalize shift and centre_bits
give the same values in the same cycles. DETECT_OFFSET is now derived in the
package and the model as CORRELATOR_LATENCY + COMBINER_LATENCY +
PEAK_LATENCY + PEAK_HOLD = 5 + 1 + 2 + 32 = 40, and the figures that count
from it (specification, Peak detector, Capture buffer, Flywheel, Acquisition
timeline and Power) are derived there from the stage latencies. Every run
below was made on the RTL of commit 48a81be or later (no RTL change since
044208d) with Verilator 5.046 on at most three threads.

Results
-------

==================================================== ==================================================
run                                                  result
==================================================== ==================================================
lock, design and bench, signoff/shaula_acq.toml      bench 17 of 17 (12.0 ns), latency 2,056
the same, signoff/shaula_acq_100mhz.toml             bench 17 of 17 (10.0 ns), latency 2,056
``--only faults``, both configurations               2 of 2 faults caught in each (below)
timeline probe (``run_write_copies.py --timeline``)  detect and accept n0 + 40, passes n0 + 360, 649,
                                                     938, 1,227, release n0 + 1,493, result n0 + 1,515,
                                                     tag and estimate n0 + 2,057, margin 542, in all
                                                     four frames
clock-gating check with ``--faults``                 12 runs, 0 mismatches, 2,016 clk_search edges per
                                                     search (8,064 lane edges for 4 searches in
                                                     workload), 3 planted faults caught
write enable copy check with its planted faults      6 runs, 0 mismatches, 2 planted faults caught
release comparison against release 1.2               1,964 sweep runs and 102 threshold runs equal at
                                                     every port, at 12.0 and 10.0 ns
                                                     (runs/release_comparison.rst)
release comparison against release 1.1               1,964 sweep runs equal, threshold runs differ only
                                                     for tlast n_pred - 250 to n_pred - 221, inside
                                                     the free span to n_pred - 188, as on release 1.2
``--only mutants``                                   30 of 30 and 17 of 20 control pass the bars, 29 of
                                                     30 caught (below)
tests/correlator with its planted fault              3 seeds pass, the fault fails all 3
==================================================== ==================================================

The timeline is the specification's table unchanged. The clock-gating check
caught live_restart_late in 9 of 12 runs, search_gate_closes_early in doppler
and search_gate_opens_late in 11 of 12, as on release 1.2.

A live stage whose latency is not counted
-----------------------------------------

tests/faults/live_stage_offset_literal.patch adds one register stage to the
correlator's energy and power outputs, counts it in CORRELATOR_LATENCY and
sets DETECT_OFFSET back to the literal 40, as it was written before release
1.3. Both sign-off configurations list it as a [[fault]]. The
faults check caught it in both, the bench failing 11 of its 12 runs (noise,
which has no preamble, passed). The detect pulse comes one cycle late, the
capture is read one word late and the tag leaves one edge late, so the first
tag is missing at its beat::

  PASS  faults       2 of 2 items passed, 134 s
  caught by bench:run/test=workload: BENCH FAIL, after: ERROR at 37271.988 ns (workload): beat 570 mismatch:
  expected tuser 030000 tdata db21dbcd, got tuser 000000 tdata db21dbcd, seen on clk_hr edge 3106

The 100 MHz configuration printed the same line at 133 s. The timeline probe
now holds detect and accept to the model's DETECT_OFFSET and the tag to
LATENCY + 1. On the same fault it failed, with the bench verdict FAIL and no
tag in the first frame.

The same stage with the offset derived (the patch without its DETECT_OFFSET
line, and CORRELATOR_LATENCY = 6 in the model) was run in a copy and is not
kept. The bench passed 17 of 17 at 12.0 ns and at 10.0 ns, and the timeline
probe gave:

=================== ============= ==============
event               offset 40     offset 41
=================== ============= ==============
detect and accept   n0 + 40       n0 + 41
passes start        360, 649,     361, 650,
                    938, 1,227    939, 1,228
capture release     n0 + 1,493    n0 + 1,494
result ready        n0 + 1,515    n0 + 1,516
tag and estimate    n0 + 2,057    n0 + 2,057
margin              542           541
=================== ============= ==============

Mutants
-------

The draw of ``signoff run signoff/shaula_acq.toml --only mutants -j 3`` took
540 s. Of the 30 drawn over all modules 29 were caught. Of the 20 in control
logic 17 were caught, and mutant 93 (frequency_estimator line 211,
product_active) was proved equivalent and replaced by 110. The draw placed
four mutants in the new logic: 0 (sample_word bit 24 stuck at 1, caught by
gaps), 23 (a carry-save sum bit, caught by fades), 24 (a group sum bit,
caught by fades) and 1, which survived::

  survivor 1 (all): rtl/preamble_correlator.sv:30: u_correlator.operand[2549] stuck at 1 in '~GROUP_W'(component)'
  survivor 96 (control): rtl/search_control.sv:282: 'prepare_state == PREPARE_MULTIPLY' stuck at 1
  survivor 104 (control): rtl/capture_buffer.sv:51: u_capture.write_pointer[5] stuck at 0
  survivor 105 (control): rtl/search_control.sv:174: 'state == IDLE' stuck at 1

Survivor 1 is bit 5 of XI of tap 30 held at 1 ahead of its inversion, in one
negated operand of the x correlation (the $not's input is
u_correlator.tap_sample[989]). The correlation is off by 32 whenever that bit
is 0, which moves the energy by a few per cent. The bench's detections have
more margin than that, and nothing else reads the energy, so no run fails. It
is not equivalent, and the bench cannot take a thirteenth run.
tests/correlator (run_correlator.py) compares the correlator's energy and
power in every cycle with the specification's sums, on 20,000 windows per
seed of random words, runs of -128 and +127 components and sparse samples.
The RTL passes all three seeds, and the survivor written as
tests/correlator/faults/negated_operand_bit.patch fails all three::

  negated_operand_bit  seed 1  19964 windows  FAIL 12317 mismatches (MISMATCH cycle 37 energy 1036 power 749291, expected 1033 749291; ...)

Survivors 96, 104 and 105 are in old logic and are the three of release 1.2's
draw (README, Misses and weaknesses). Survivor 96 is search_control line 282,
one line below release 1.2's 281, because centre_bits is declared above it.

Flops by clock
--------------

The specification's flop counts come from one Yosys synthesis of each RTL
(``read_slang`` of design.json's files, ``synth -flatten -top shaula_acq
-noabc``, ``opt_clean -purge``), with every flip-flop assigned to the net on
its clock pin. Release 1.2's RTL is read from commit c4463ee. The count is not
ORFS's, which put 3,624 flops on clk_core in release 1.2 where this count
gives 3,423, so the specification gives both.

Not run
-------

ORFS synthesis, placement and the flow of release 1.3's RTL were not run
here, nor coverage, gatesim or any layout check. The correlator test is not
part of .ci/run or make signoff.
