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

Recoded state machines
----------------------

The 613 registers left after the second pass were traced to one cause.
Synthesis recoded three state machines of the search controller
(u_search.state, 3 bits to 7; u_search.prepare_state, 2 to 4;
u_search.u_frequency.phase, 3 to 7) to one-hot under their old names, so the
check paired RTL state[0] with a netlist bit that means another state. From
reset the RTL holds state 000 and the netlist 0000001, so the paired bit
already differs, and every register whose next state reads the state
(u_search.busy first) was reported. Simulating RTL and netlist from each
state and its own code gave equal next states and outputs in all seven
states, so the netlist is right.

Two whole-chip runs of the rtl check, on netlists synthesized in a scratch
folder from the same RTL with the project's synthesis script, differ only in
Yosys's -nofsm:

==============================  =====================================
netlist                         registers not shown equal to the RTL
==============================  =====================================
state machines recoded          637 (189 differ, 448 unmatched)
-nofsm                          12
==============================  =====================================

The 12 are registered lookups into the constant preamble tables, which
synthesis maps to ROM read ports whose flops lose their names. rate_step's
merged sign bits are paired by the check itself, and listing rate_step under
[[retimed]] unpaired all of its bits. The flow now synthesizes with -nofsm,
the ROM lookups are listed under [[retimed]] and rate_step is not. A
check of search_control alone with those entries passed (64 random runs of
20,000 cycles); the rtl check has not yet run on a whole netlist synthesized
this way.

Constant-table lookups
----------------------

On the fourth pass's final netlist the rtl check proved every register's next
state except through the [[retimed]] lookups, and its random runs found 306
differences, all in cycle 0, in the search lanes' correlation sums:

.. code-block:: text

   fail random: 306 differences from the RTL in 64 random runs of 20000 cycles:
        u_search.u_lane[0].u_search_lane.xp_im[10] in cycle 0, ...

The lookups themselves kept their names (``p_re_negative_4$_DFF_P_`` in
every lane), but each one's D input came from a second flop with no name
(``_161921_`` in lane 1), so the netlist held two flops in series where the
RTL holds one. With the [[retimed]] entry dropped, the check said so directly
(one run of ``signoff run --only rtl`` on the same layout):

.. code-block:: text

   fail registers: 12 of 14180 registers' next states differ from the RTL:
        u_search.u_lane[0].u_search_lane.p_re_negative_4, ...
   note: 12 registers of the final netlist have no partner: _161917_, ...

A Yosys run of search_lane alone with the project's hook showed the cause.
``P_RE_NEGATIVE[symbol]`` and the three other sign tables reach synthesis as
``$bmux`` cells with constant data. MEMORY_BMUX2ROM turns them into ROMs, and
MEMORY_DFF then merges the index flop (term_count, whose low bits are the
symbol) into each read port ("merged address FF to cell"). memory_map later
builds the read port with a flop on its data side, which is the unnamed flop.
So synthesis moved term_count's flop across the table for these four reads,
and listing the lookups could not pair the start states.

The naming hook (flow/synth_names.tcl) now runs ``bmuxmap`` after the memory
mapping, so the lookups become multiplexers before the ROM pass can see them.
The fifth pass's synthesis has no unnamed flop (12 on the fourth pass) and
94,796 cells by the synthesis report, and the [[retimed]] entry is gone.
Run on that synthesized netlist in place of a layout (its floorplan database,
before scan), ``signoff run --only rtl`` passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 666 s
           note: not a full proof: 259 of 42924 compare points rest on 20000 random cycles
