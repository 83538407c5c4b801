Register names and the rtl check
================================

Sign-off's rtl check compares the final netlist with the RTL register by
register. On the first routed layout it failed while equiv passed::

    registers  987 of 11525 registers' next states differ from the RTL:
               u_correlator.window[1][0], u_correlator.window[1][10], ...
    2663 registers of the RTL have no partner: u_search.rate_step[30], ...
    2723 registers of the final netlist have no partner: _162123_, ...

Diagnosis
---------

The front end reads every unpacked array as a memory. The correlator's sample
window is 31 words of 32 bits, and the check names its flops window[0][0] to
window[30][31]. Synthesis merged the words into wide ports before mapping them
to flip-flops, and the netlist named the flops after 512-bit chunks of the
merged word, window[0][0] to window[0][511] and window[1][0] to
window[1][447]. Those names exist in the RTL too, so the check paired
window[1][0] of the netlist, which holds the RTL's window[16][0], with the
RTL's window[1][0], and every register downstream of a wrong pair (the block
sums, energies and the search controller's kept values) lost its partner or
differed. The combiner's stored energies and the correlator's block sums were
named the same way.

Fix
---

A Yosys hook (flow/synth_names.tcl, run by ORFS as SYNTH_CANONICALIZE_TCL)
runs proc, memory_collect and memory_map straight after the sources are read,
before any pass can merge words. The synthesized netlist then names the window
flops window[0] to window[30], 32 bits each, and the stored energies and block
sums by element as well. Flops with no name at all fell from 28 to 12, and the
cell count from 95,107 to 94,755.

ORFS judges its synthesis results by date, so a change to the hook alone left
its old netlist in place. The Makefile now empties ORFS's work folder before
synthesis.

Result on the second layout
---------------------------

The second full pass was built from the new netlist. Its rtl check paired all
but 33 RTL and 47 netlist registers (against 2,663 and 2,723), and the
correlator and combiner compare clean. 637 of 14,177 registers still differed,
all in the search controller. The sign copies of rate_step (bits 23 to 31 of a
sign-extended value) are merged into one flop by synthesis, so rate_step is
listed under [[retimed]]; that took the count to 613 of 14,154, led by
next_rate (32 bits) and lane_frequency (93 bits). The remaining cause is not
diagnosed. equiv passes between the final and synthesized netlists, and the
bench passes on both.
