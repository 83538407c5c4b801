Shaula-ACQ ECO faded
====================

Release 1.1 adds the faded bit of the frame tag (m_axis_tuser bit 19, Shaula-ACQ
interface, Sample output) to release 1.0 as a functional ECO on its routed
database. Release 1.0's RTL and flow scripts are unchanged, so that make still
builds its database. The ECO's RTL, model and bench changes are patches in
eco/faded/ that scripts/eco_source.py applies to a copy, and
flow/eco_faded.tcl changes the layout.

RTL change
----------

The flywheel loads tag_detected and tag_locked at each accept or coast
decision. A third register, tag_faded, is loaded with them:

==================== ===================================================================
register             next value at a decision
==================== ===================================================================
tag_detected         accept
tag_locked           locked
tag_faded            accept and not all eight bits of the detector's kept mask set
==================== ===================================================================

The peak detector loads the detect pulse and the kept mask
(detect_kept_mask) at the same edge, when a peak is confirmed, and the
flywheel decides from both register outputs in the cycle after it. No other
pulse can come in between, so tag_faded belongs to the detection that is
accepted. The search copies the same mask for its kept_count in the accept
cycle, when it starts. A coast loads tag_faded with 0.

The east output's tag word carries tag_faded in bit 19. Its output register
loads the tag word's bit at every core clock edge when the tag strobe
(sample_next_valid and tag) is 1, and 0 otherwise, like bits 15 to 18. The
core clock stops for a clock stop, so the five bits hold together from E_last
to R1 with no enable, and the strobe carries the core reset. tag_faded has no
reset, like tag_detected: a tag is shown only after a decision, and the
decision loads tag_faded.

Netlist change
--------------

The change needs two registers and 15 other cells, connected to nets found by
query on the released database:

============================ ================= ================================================
cell                         type              function
============================ ================= ================================================
eco_faded_low                nand4_1           kept mask bits 0 to 3 all set, inverted
eco_faded_high               nand4_1           kept mask bits 4 to 7 all set, inverted
eco_faded_any                or2_4             some repetition faded, 280 um to the flywheel
eco_faded_next               and2_1            accept and some repetition faded
u_flywheel.tag_faded         sedfxbp_1         tag_faded, enabled by the decision
eco_faded_repeater_0 to _7   buf_4             tag_faded across the core to the east output
eco_tuser_19_next            and2_1            tag strobe and tag_faded
u_east.m_axis_tuser[19]      sdfxtp_1          output register of bit 19
eco_tuser_19_delay_0, _1     dlygate4sd3_1     port path, for the output hold at ff
============================ ================= ================================================

The nets are taken from the released cells:

- accept is the data net of tag_detected's register, and the decision its
  enable net. tag_faded's register shares that enable, so that it loads
  exactly when tag_detected does.
- The tag strobe (sample_next_valid and tag) is the data net of
  m_axis_tuser[16]'s register, since bit 16 of the tag word is 1.
- The kept mask is the Q nets of u_peak.detect_kept_mask[7:0].
- The tie cell that held m_axis_tuser[19] at 0 is removed, and the port's
  buffer is fed from the new register through two delay cells. Bit 17's port
  path has one delay cell on each side of its buffer. Bit 19's port net stays
  as it is, so both go in front of the buffer.

Registers keep the names that synthesis gives the patched RTL, so that the
equivalence check pairs them. The script reads the nets off the registers'
pins and fails unless tag_detected's register is an enable scan flop
(sedfxbp or sedfxtp) and bits 16 and 17 are plain scan flops (sdfxtp), the
kinds for which that reading holds.

Scan and clock
~~~~~~~~~~~~~~

Both registers are scan flops. tag_faded follows tag_detected in its chain,
and m_axis_tuser[19] follows m_axis_tuser[17]. The new flop's scan input
joins the followed flop's Q net, and the successor's scan input moves to the
new flop's Q. The script fails unless the successor's scan input sits on the
followed flop's Q net with no delay cell between them, so that no released
link loses a hold repair. The chains that hold the two flops grow by one each
and no chain is stitched again; the scan flush reads the chains from the
ECO's netlist. In release 1.1, m_axis_tuser[19] is flop 179 of chain 0 and
tag_faded flop 1,586 of chain 2, and both chains have 1,763 flops. Scan enable comes from the neighbour's scan enable buffer.
Each register joins the clock tree on the leaf net of the register it
follows, so the tree's cells stay as they are.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Each new cell is placed in the nearest run of filler cells wide enough for
it, in a row within 30 um of its target, in the row's orientation. The
script fails when no run fits.

============================================== ===============================================
cells                                          target
============================================== ===============================================
eco_faded_low, eco_faded_high, eco_faded_any   middle of the eight kept mask registers
eco_faded_next, tag_faded                      tag_detected's register
m_axis_tuser[19]                               the removed tie cell
eco_tuser_19_next, eco_tuser_19_delay_0, _1    m_axis_tuser[19]'s register
eco_faded_repeater_0 to _7                     equal steps from tag_detected's register to
                                               eco_tuser_19_next
============================================== ===============================================

The east output lies 1.9 mm from the flywheel (in x and y). The repeaters
split that distance into seven legs of at most 300 um, each ending on a
repeater's input. A first layout with two legs of 0.85 mm, the second ending
on the and2's input, broke the met3 side-area antenna ratio by 3.3 times
(11,157 against 3,313 at the pin), and a diode beside the pin raised the
allowed ratio by 5% only.

Only the fillers under a new cell are removed. The tie cell is removed only
when it drives nothing but the port's buffer. Every other cell is locked
while the placement is legalized, and the final step fills what is left of
the gaps. The nets whose pins changed lose their wires and are routed again
incrementally. Each antenna violation on the new wires gets a diode placed
the same way beside its pin's cell, and the net is routed again (the
router's own repair places diodes among the fillers and fails), in up to
three rounds. No port, pin or outline changes.

Checks
------

After routing, the layout is extracted at ss and ff. flow/eco_faded_check.tcl
reports setup and slew at ss and hold at ff through the touched nets and into
and out of the new registers, in the flow's constraints (hr with scan_en
free, so that shift paths are timed for hold), and the stage fails on a
violation. Sign-off judges every mode and corner. The ECO has its own sign-off
configuration (signoff/shaula_acq_faded.toml) with the locked limits, the
patched RTL and bench, a [frozen] table against release 1.0's final database,
and goals for the ECO. The project's own checks run on the ECO's netlist as
they run on release 1.0's. runs/eco_faded.rst records the run.
