Shaula-ACQ design review
========================

Each row is a fault shown by a worked case against the plan (R1 to R14) or
against a later architecture change (L1 to L5, C1 to C9 for the two-stage
rate mux and its clock tree, D1 to D12 for the fourth pass's latch buffer
and rebuilt tree, W1 to W7 for the banks' write pipelines of the sixth
pass, F1 to F10 for the faded bit of release 1.1, P1 to P3 for the
power plan of release 1.2 and G1 to G5 for its specification), with the fix now in the
specification, the interface or the ECO plan and the test or run that covers
it. Bench runs are named by their ``+test`` argument. The W cases were worked
from the requirements and the specification's write-pipeline and floorplan
text alone, the F cases from the requirements, the interface change and
the ECO plan (Shaula-ACQ ECO faded) alone, and the G cases from the
requirements, the specification with its Power section and the power plan
alone. Cases worked without a fault for
the F review: the netlist logic against the RTL text, kept_count = 8 against
the mask, a coast after a faded detection, decision against accept as the
enable, one faded register for every pending tag, a detection at the window's
last sample, the first tag after each reset, a clock stop between detection
and tag, an empty tagged slot, two detections in acquisition, the min_kept and
fade_threshold extremes, scan shift through the enable flop, hold into and out
of the new registers (reasoned, then measured), setup across the core, and
bit 16's data net as the strobe. Release 1.3's cases have a section of
their own below.

==== ================================================== ======== ============================================ ==============================
id   failing case                                       severity fix or reason for none                       covered by
==== ================================================== ======== ============================================ ==============================
R1   All lanes started at the coarse frequency, which   high     Each lane starts at f_c - n_c rho_h.         +test=doppler
     is measured mid-preamble, so a rate of 1e-4
     rad/sample² left a residual ramp and the sweep
     chose about -0.6 of the true rate.
R2   A run-length gap queue needs an entry per gap in   high     One valid bit per word of the span (2,047    +test=gaps
     flight, 1,028 for alternating valid and empty               flops), delayed by D and cleared by rst_n.
     slots, and a smaller queue shows a stale word or
     hides a sample. A gap longer than L had no length
     when the output needed it.
R3   A winner in pass 0 had its correlations            high     search_control keeps the best metric, index  +test=doppler, winner in the
     overwritten by later passes before scaling.                 and correlations after each pass.            first and in the last pass
R4   With faded repetitions skipped and the threshold   medium   A detection needs at least min_kept kept     +test=noise, +test=fades
     scaled by the kept count, one noisy payload                 repetitions.
     segment could pass alone, about two false
     detections per 1,048,576-sample frame.
R5   The lag-32 product needed the correlation 32       medium   A frequency pass over the frozen capture     +test=doppler
     samples before the peak, which no store held when           forms the segment correlations, and a CORDIC
     the peak was confirmed.                                     takes the angle of their lag-one sum.
R6   clk_acq stopped with m_axis_tvalid and est_valid   high     stop_warning one cycle ahead, valids low at  +test=rate_switch,
     high, and a neighbour on its own copy of the pin            the last edge and until the restart.         +test=mux_reset
     clock took one beat many times.
R7   A rate_low reversal within one switch reopened the high     Four-phase handshake that ends each switch   tests/clock_mux, 200 switches
     high-rate side while the low-rate gate was still            before taking a new request. clk_rst_n acts  with short reversals and mux
     open. clk_rst_n on a gate latch could cut a high            only through the request synchronizers.      resets
     phase or leave the latch metastable.
R8   A packet between two passes changed the rates mid- medium   Fields take effect at their consumer's       +test=config
     search, and a new F below the flywheel's count was          boundary. A cut packet is discarded (L5).
     not matched. A packet cut by rst_n had its later
     beats decoded as a new packet.
R9   In lock, a false detection ahead of the window     medium   In lock only a detection inside the window   +test=flywheel
     froze the capture over the true preamble.                   is accepted, in acquisition a detection
                                                                 during a search is dropped, and an estimate
                                                                 leaves only with the tag of its search.
R10  At ss the planned pin buffer, clock gate, OR2 and  high     Latch and NAND muxes, the core clock made    scripts/clock_insertion.tcl,
     mux2 took 1.2 to 2.2 ns and the correlator needed           in the mux with no gate cell, an inverter    runs/clock_tree.rst
     two leaf levels, so insertion came to 3.9 to 4.4            spine and columns built by the flow. Open:
     ns against 3.5. met4 carries the vertical straps            4.30 ns at ss on the routed tree against
     and cannot hold the trunk.                                  3.5 (3.3 for a trial), tt and ff meet it.
R11  The plan called 76,000 cells a ceiling, while the  low      No change to the limit, which is twice the   synthesis size record in runs/
     size check allows 1.5 times the locked count.               estimate. LANES is still set for 38,000.
R12  Macro control and address pins are met3 pins on    medium   A soft-blocked channel of 60 um on both      scripts/check_floorplan.py
     the west and east edges, and rows flush with the            sides of each macro.
     east core edge left the east-most banks' read chip
     select and five address bits on the boundary.
R13  Holding rate_low by case analysis left the mux     medium   Each rate mode holds the idle side's gate    sign-off crossing check in hr
     live, and the crossing check saw each s_axis bit            output at its idle value 1, with the reason  and lr
     enter a mux domain without a synchronizer.                  beside it.
R14  At LANES = 5 three passes give hypotheses 0 to 14, medium   Lanes with h of 12 or more are idle and left +test=doppler with a rate just
     and the selection could return a rate outside the           out of the selection.                        outside the sweep, built with
     sweep.                                                                                                   LANES = 5
L1   With fades judged by correlation energy, a faded   high     Fade judged by received power, and the peak  +test=fades, faded first and
     last repetition gave the same kept set and metric           ranked by its margin over the threshold      last repetition at the
     32 samples early, and the tie rule confirmed the            (M - T K). The position 32 samples away then ordinary threshold
     early position.                                             scores 7P + e - 8T against 7P - 7T, and
                                                                 loses whenever T is above e.
L2   At a clock stop the core advanced at the last edge high     The mux's gated core clock holds all core    +test=rate_switch,
     while the output valids were forced low, and one            state and macro accesses at the last edge.   +test=mux_reset,
     beat was lost at each stop.                                 Only the output valids clear, and the held   tests/clock_mux
                                                                 beat is shown at the first edge after the
                                                                 restart.
L3   The coarse frequency was referred to the fixed     medium   Centre taken from the kept pairs (n_c8).     +test=fades, +test=doppler
     centre 127.5. With faded end repetitions the kept
     pairs' centre moves by up to 96 samples, and each
     lane started off by up to 96 rho_h.
L4   An asynchronous clear on the core and the east     medium   rst_n synchronized on both edges,            +test=core_reset,
     output registers let rst_n change the outputs               synchronous core reset, no asynchronous      +test=reset_lengths
     between clock edges, also while clk_acq was                 clear at the east outputs.
     stopped.
L5   Dropping beats through the next tlast after rst_n  medium   Start bit in the first beat of each packet.  +test=config, +test=core_reset
     lost the first whole packet when the reset fell             An open packet is discarded at a core reset
     between packets, and a packet cut by a clock stop           and after a clock stop, and the first packet
     was completed by beats of the next one.                     after a reset is taken.
C1   The two-stage mux and column tree miss the         high     None in the structure yet. Three tree        tests/clock_mux at ss and ff,
     insertion and skew limits once routed, as the               shapes beside the committed one were tried   scripts/clock_insertion.tcl,
     second pass did (4.30 ns, 0.89 ns at ss): the               (runs/clock_tree_closure.rst); the miss      signoff/pending
     spine and the second column level drive 0.45 to             stays listed with its figure.
     0.5 pF and routing adds to the placed figure.
C2   West inputs see the whole tree insertion as hold   high     Hold is repaired on every port path at ff    sign-off slack, hold in hr,
     requirement at ff against a 1.0 ns minimum input            and ss in both rate modes by delay cells     lr and shift at ss and ff
     delay, about 0.2 to 0.6 ns short before repair.             at the pins (flow hold stages and ECO).
C3   Read as written, the protocol let each side open   high     Protocol restated: the low-rate side alone   tests/clock_mux
     on the other's acknowledge after a mux reset, so            samples rate_low and raises the one request  (gates_exclusive, mux resets
     both gates could pass pulses when rate_low moved            that lets the high-rate side open, and only  at random phases)
     in the reopening window.                                    after its own gate has shut.
C4   A rate_low pulse just after the synchronizer       medium   None: a change during a switch is taken as   tests/clock_mux (reversals
     sampled it gives two switches, and the second               a second switch after the first ends, and    shorter than a switch, settle
     settles 8.4 to 8.9 clk_lr cycles after the                  settle is counted from the change taken.     from the take)
     reversal edge.                                              The specification states this.
C5   A 12.0 ns clock at 50% leaves no margin for any    medium   None in the structure: the two NAND3         tests/clock_mux on the routed
     rise and fall mismatch in the mux, and the RTL              stages put one slow fall in each edge's      netlist with SDF at ss and ff
     runs with unit delays cannot show it.                       path. The netlist run with SDF measures it.
C6   test_mode enters the gate NAND3s directly, so a    medium   test_mode changes only while clk_rst_n       specification, Modes and
     change in a high phase truncates a pulse.                   holds the rate gates shut and scan_clk is    constraints (stated rule)
                                                                 low; stated in the specification.
C7   Holding only the clk_acq gate of the idle side     medium   Both gates of the idle side are held in      sign-off sdc and exceptions
     lets the idle clock reach the core merge.                   hr, lr and the flow SDC.                     checks in every mode
C8   The derivation's crossing bound was read as the    low      The request and acknowledge paths are        sign-off slack (set_max_delay
     receiving period (25 ns), which would push the              bounded to 12.0 ns; stated.                  12.0 to the synchronizers)
     settle past eight cycles.
C9   The core latch input was named "enable and not     low      Defined as the clk_acq latch's input and     tests/clock_mux (core_clock,
     warning", which read as the enable flop and would           not the side's warning, as built.            clk_core at the first edge
     lose the first core edge after a restart.                                                                after each restart)
D1   The 6.0 ns phases hold only if both edges take     high     The tree stage sizes the clk_acq merge and   tests/clock_mux on the routed
     the same time through the two NAND3 stages, and             the core gates for their loads. The netlist  netlist with SDF at ss and ff
     the RTL runs with the kit's models carry no                 run with SDF at ss and ff measures both      (make signoff); 1 ps to spare
     Liberty delays.                                             phases of clk_acq and of clk_core.           on the fifth pass
D2   The rebuilt tree's insertion and skew rested on    high     Routed and measured at ss, tt and ff in hr   scripts/clock_insertion.tcl on
     placement parasitics alone, and its channel                 and lr on the fourth pass's final layout.    the final database
     roots' nets go round the macros.
D3   A reversal settles 8.5 to 11.5 clk_lr cycles       medium   None: as C4, a change during a switch is     tests/clock_mux (reversals)
     after its own pin edge.                                     taken after the first switch ends, and the
                                                                 settle is counted from the change taken.
D4   The 12.0 ns bounds on the request and acknowledge  medium   None in the constraints. The netlist run     tests/clock_mux on the routed
     crossings allow 24 ns together, which would push            with SDF measures the settle on the routed   netlist with SDF at ss and ff
     the settle past eight cycles; the RTL run has no            wires.
     wire delays.
D5   A clk_rst_n pulse seen on one edge raises a        medium   The warning state has no way out but the     tests/clock_mux (mux resets at
     warning without the second sighting; the text did           stop at the next edge; now stated.           random phases)
     not say that the stop follows.
D6   The channel branches' depth and polarity were not  medium   Every branch has four levels whatever its    sign-off clocks (built tree),
     stated, and a shallow one would clock on the                size (the builder adds a driver at each      scripts/clock_insertion.tcl
     falling edge.                                               level); now stated.                          (rising arrivals at every pin)
D7   The gate latch's input was described two ways.     low      Both latch inputs given as a table.          tests/clock_mux
D8   The column widths in the text did not fit the      low      Widths corrected from the fourth pass's      flow/cts.tcl log
     west branch's reach.                                        tree log.
D9   No arrival or slew was given for the ungated       low      None in the text. They are among the pins    scripts/clock_insertion.tcl
     chains, which could break the skew.                         that the insertion script measures.
D10  At power-up both enables can start at 1 and after  low      The limit applies once clk_rst_n has been    tests/clock_mux
     scan exit the core holds scan data; the text does           low for its minimum length with both pin     (limit_from_reset in every
     not say from when the pulse limit applies.                  clocks running, which shuts both sides from  run, a start with both sides
                                                                 any state. A scan exit under the mode rules  open on the RTL, and a scan
                                                                 keeps it, because the mux flops are outside  visit on the RTL and the
                                                                 the chains. Stated in the specification,     netlist)
                                                                 Pulse width.
D11  clock_resumed discards an open configuration       low      Now stated in the interface specification    +test=rate_switch
     packet after every stop, which the text states              (Configuration, Packet rules): the registers (packet_across_switch),
     only for a mux reset.                                       keep the last applied values, and the whole  +test=mux_reset
                                                                 packet is sent again after the stop.
D12  scan_en has no value in hr and lr.                 low      None needed: hr.sdc and lr.sdc hold scan_en  sign-off sdc
                                                                 at 0 by case analysis.
W1   The text did not say what each write copy takes,   medium   Each copy takes the D input of the register  RTL assertions in delay_line
     or which reset clears the enable copies, so a               it replaces. The capture's address copies    and capture_buffer (every
     first write after rst_n could miss slot 0.                  take the pointer's D, and its enable copies  bench run), +test=mux_reset,
                                                                 are cleared by rst_n. Now stated.            +test=reset_lengths
W2   A mux reset that shortened a pulse could clock a   medium   None needed: clk_rst_n acts only through the tests/clock_mux (mux resets at
     copy and miss its macro, losing a word.                     request synchronizers, so no pulse is        random phases, every phase
                                                                 shortened (Clocking). Now referenced in the  checked against 6.0 ns)
                                                                 write-pipeline text.
W3   At scan exit an enable copy holding a scan 1       medium   test_mode changes only while rst_n is        tests/scan_flush/run_scan_exit.py
     writes scan data on the first functional edge, and          asserted. The word written is kept from the  on release 1.0's final
     test_mode falls asynchronously to clk0.                     output by the valid bits that rst_n clears.  netlist: the exit writes the
                                                                 Now stated.                                  six scan words of the first
                                                                                                              edge and four more from the
                                                                                                              scan-loaded pipeline, none is
                                                                                                              read, and the port is 0 from
                                                                                                              the reset edge on but for the
                                                                                                              sample
W4   Hold at ff on the short register-to-pin nets could high     Hold at the port-0 pins is repaired at ff    sign-off slack (hold at ff in
     fail by the tree's skew between a bank's copies             like every other endpoint, and the per-bank  every mode), pipelines report
     and its clk0.                                               arrivals and hold slack are reported.        on the final layout
W5   The text did not say how the tree reaches the six  medium   The copies are sinks of the one tree.        scripts/clock_insertion.tcl,
     new clusters of sinks.                                      Insertion and skew are measured over every   pipelines report (per-bank
                                                                 register, and each bank's copies are read    arrivals)
                                                                 beside its clk0.
W6   Routed through the west zone and an edge channel,  low      The read port's pins on the far edge and on  flow/report_pipelines.tcl at
     the far-edge read address bits would be up to 5 mm          the east edge's far half are reached down    global route and on the final
     long, against 1.2 mm down the side channel.                 the side channel east of the macro.          layout (slew at ss)
W7   web0 and wmask0 were not listed, and the west-edge low      Text corrected: web0 tied low, wmask0 high,  specification
     pins lie 40 to 185 um up the macro side.                    west-edge pins 40 to 185 um up the side.
F1   The plan did not say how bit 19's output register  medium   Bits 15 to 19 are plain scan flops on the    equiv and rtl on the ECO
     holds with bits 15 to 18 through a clock stop, or           core clock, which stops, and the tag strobe  configuration;
     where the core reset acts. An enable or a hold              carries the core reset. The script fails     +test=rate_switch (a faded tag
     term in bit 16's data logic would have split bit            unless bits 16 and 17 are plain scan flops   pending across a stop),
     19 from the others.                                         and tag_detected's register an enable flop.  +test=core_reset
                                                                 Now stated in the ECO plan.
F2   The dropped-result rule, a detected tag shown      medium   The detected row names the exception and the every bench run of the ECO;
     without its estimate, contradicted 'an estimate             interface points to the timeline's margin    the dropped-result branch is
     follows' in the detected row.                               (542 cycles at LANES 3). The bench fails a   not reached (coverage)
                                                                 detected tag without its estimate.
F3   The plan did not tie the kept mask to the accepted medium   The detect pulse and the mask load at the    faded_tags and fades cases
     detection's cycle, so a mask register loaded one            same edge, and the flywheel decides from     (bit 19 against beat 2 on
     cycle late would give the previous detection's              both outputs in the next cycle. Now stated   every detected tag)
     faded bit.                                                  in the ECO plan.
F4   faded equals kept_count < 8 only if the search     medium   The search copies the mask when it starts,   the same cases
     takes the mask in the accept cycle, before a                in the accept cycle. Now stated in the ECO
     dropped detection can reload it.                            plan.
F5   The interface did not say what a scan exit leaves  low      A scan exit takes place while rst_n is       tests/scan_flush/run_scan_exit
     in tag_faded, which could show a faded 1 on a               asserted and acts on the tag as a core       .py on the ECO's netlist
     coasted tag.                                                reset. Now stated in the interface.
F6   The stitching was not pinned down. Moving a        medium   The new flop joins the followed flop's Q net tests/scan_flush on the ECO's
     successor's scan input could drop a released                and the successor moves to the new Q. The    netlist; hold in shift at
     link's hold delay cell, and a followed flop could           script fails unless the successor's scan     sign-off
     end a chain at scan_out.                                    input is on that Q net with no delay cell.
                                                                 The flush reads chains from the netlist.
F7   The ECO check judged hold at ff alone, in no named medium   The stage fails only on paths and slews      flow/eco_faded_check.tcl logs;
     mode, and its whole-block verdict repeated sign-            through the touched nets, in the flow's      sign-off slack and electrical
     off's checks.                                               constraints with scan_en free, and prints    on the ECO
                                                                 the block's figures. Sign-off judges every
                                                                 mode and corner.
F8   Each cell's target, the outcome when no filler run low      A target table; the script fails when no run the ECO log (distances,
     fits, the tie cell's other output and antennas on           fits and when the tie cell drives more than  antenna rounds); sign-off
     the long legs were not given.                               bit 19; antenna violations get diodes, and   antenna, drc, lvs
                                                                 the legs to the east end on repeaters every
                                                                 300 um at most.
F9   Reading accept and the decision off tag_detected's low      The script checks each register's cell       equiv on the ECO configuration
     pins holds only for an enable flop with Q in use.           before reading its pins.
F10  'faded gives the kept count' overstated the bit,   low      Text corrected: faded says whether           interface
     and the free cases were listed by field rather              kept_count is below 8, and both are free
     than by the kept mask.                                      together where the mask is free.
P1   A search gate that closes at the result (n0 +      high     The gate's enable is busy, set by the start  tests/clock_gating (search
     1,515) would leave busy and result_valid at 1 if            edge n0 + 41 and cleared by result_taken at  lanes, estimator and datapath
     they were gated, so the next frame would carry the          n0 + 2,057. The state machine, busy,         against an ungated copy; the
     previous estimate, and one that opens at n0 + 42            result_valid and every register loaded at    gate opening one edge late and
     or later loses the start.                                   the start edge stay on clk_core              closing one edge before the
                                                                 (specification, Power, Search gate).         last selection both fail it)
P2   With blanking that ends at the window's opening, a high     The restart is counted from the flywheel's   flywheel case (third frame 24
     frame 24 samples early at W = 8, which the ungated          remaining count and latched window, 777      samples early, W = 8);
     detector coasts, is accepted 32 samples late,               cycles ahead of the window's first detect    tests/clock_gating candidate
     because the detector's state at the window's                cycle, so blanking ends 480 samples before   check over the 480-sample
     opening rests on candidates up to 480 samples               n_pred - W (specification, Power, Restart    lookback; a restart 32 cycles
     earlier.                                                    and blanking).                               late fails it, and the sign-off
                                                                                                              fault (blanking ending at the
                                                                                                              opening) fails the bench
P3   The latest clock pin (3.164 ns in lr at ss) leaves high     Each gate stands in place of a stage already runs/tree_trial.rst (make
     0.336 ns to the 3.5 ns limit, and a gate costs              on its path: the west padding buffer ahead   tree-trial on release 1.1's
     0.42 to over 1.3 ns at ss with its load, so a gate          of a gated column's root, or the last two    placement with stand-in
     added as a stage would break insertion.                     inverters of an east column's leaves. The    gates);
                                                                 gated registers get columns of their own.    scripts/clock_insertion.tcl on
                                                                                                              the final layout
G1   The specification gave the gates no place in the   high     The tree stage gives the gated registers     runs/tree_trial.rst; the tree
     tree. The latest pin left 0.336 ns to the limit,            columns of their own. In the west the gate   stage's log;
     both buffers on the correlator's path also fed              stands in place of each gated column's       scripts/clock_insertion.tcl on
     ungated registers, and the columns mixed gated and          padding buffer, in the east at the leaves in the final layout at ss, tt and
     ungated pins.                                               place of the last two inverters              ff
                                                                 (specification, Clocking).
G2   The phase of the gate's clock was not fixed. A     medium   The west branch now inverts twice before the flow/gate_phase.tcl in the
     gate in antiphase is shut while a stopped clk_core          padding, so each column gate sees clk_core   tree stage, which failed on
     is held low, so after test_mode rises with the              in phase, and the tree stage fails on any    the first gated run's tree
     enable at 0 the 7,286 clk_live registers miss the           gate behind an odd number of inverters. That ("u_live_gate.u_cell sees
     first scan_clk edge and every mixed chain slips             first tree had its column gates in           clk_core through 1
     one bit.                                                    antiphase.                                   inverters"); the scan flush
                                                                                                              starts with the enables as
                                                                                                              reset leaves them, not at 0
G3   F = 4,096, W = 0, a preamble 481 samples early and medium   Payload is now bounded per combiner window,  tests/release_comparison,
     payload windows at 1.125 T: the restart cuts the            and a threshold packet whose tlast falls     threshold runs (tlast n_pred -
     preamble's run, the two detectors hold different            between the previous decision and edge       250 to n_pred - 221 differ,
     candidates until n_pred - 218, and a                        n_pred - W - 188, in a frame whose preamble  inside the free span; none
     fade_threshold packet at tlast n_pred - 246 is              ends before n_pred - W - 225, has a free     from n_pred - 187 or without
     taken at different edges. The gated design accepts          outcome (specification, Power, Threshold     the packet)
     n_pred where release 1.1 coasts.                            packets; interface).
G4   Misaligned end windows are candidates too, so a    low      RESTART_LEAD stays 777. A preamble's run     flywheel case and
     preamble's run spans p - 255 to p + 255 and a pure          spans p - 255 to p + 255; both detectors     tests/clock_gating (candidates
     lookback bound would be 542 samples, not 480.               take its peak where it falls at or after     over the 480-sample lookback);
                                                                 n_pred - W - 480, and an earlier peak's last tests/release_comparison,
                                                                 detection comes before the window            1,964 sweep runs with
                                                                 (specification, Power, Restart and           preambles 200 to 800 samples
                                                                 blanking).                                   early at W = 0 to 255, all
                                                                                                              equal at the ports
G5   The search gate's enable was said to come from     low      Text corrected: core_rst_n comes from the    sign-off slack in hr and lr
     clk_core registers alone, but it takes core_rst_n           clk_acq synchronizer (the rst_n pin in test  (the enable path as a full
     from the synchronizer on clk_acq.                           mode), a full-period path timed in hr and    period); shift.sdc times rst_n
                                                                 lr, and in shift the test enable holds the   on scan_clk
                                                                 gate open.
==== ================================================== ======== ============================================ ==============================

Release 1.3: the 100 MHz speed grade
------------------------------------

The cases of release 1.3 were worked from the requirements, the
specification, the interface and the release's changes to the RTL, the
model, the constraints, the sign-off configurations, the design files and
the flow settings. Their ids R1 to R5 belong to this section. The RTL
changes hold every register's value, cycle for cycle, so every timeline
figure of release 1.2 stands. The faults found are in the documents and in
what CI checks.

Where reading was not conclusive, short simulations were run on this RTL:
the locked bench in both configurations (17 of 17 each), the timeline probe,
tests/clock_gating (12 runs, 0 mismatches), tests/release_comparison and the
model tests (54 passed). Two further comparisons were built for these cases
and are not kept in the repository. One drove release 1.2's correlator and
this one with the same 200,000 random samples. The other was bound into
config_decoder and search_control in all twelve bench cases. A planted fault
in each new term made each comparison fail. The flow, the netlist checks
(scan flush, reset_x, gatesim) and a whole sign-off run were not run.

The peak detector's replace test in carry-save form (commit 981c84b, merged
in 4d05db5) came after the rest of the release and was reviewed alone, from
the requirements, the specification and the change, against its parent
fca0d08, whose RTL differs from it only in rtl/peak_detector.sv. For it the
locked bench was run in both configurations (17 of 17 each), and
tests/release_comparison against release 1.1 and release 1.2 at 12.0 ns
(every run as before). A yosys equivalence run of the module against fca0d08
and three simulations were built for it. The first forced the three operands
and holding, the second ran both modules side by side from their ports in
Icarus, and the third ran window-edge cases through the release comparison's
testbench with fca0d08 as the release. Only the first is kept, as
tests/peak_replace (make peak-replace). Three planted faults were run
through the bench, the equivalence and the first two simulations (R4). The
flow, the netlist checks, timing of the new path, the mutant draw, the
release comparisons at 10.0 ns and the sign-off checks other than lock,
design and bench were not run for it.

==== ================================================== ======== ============================================ ==============================
id   failing case                                       severity fix or reason for none                       covered by
==== ================================================== ======== ============================================ ==============================
R1   The specification and the interface still describe medium   Fixed. The interface gives both grades' hr   run_write_copies.py --timeline
     one speed grade. The interface gives clk_hr as              rows, and the specification the grade, every on this RTL (detect n0 + 40,
     12.0 ns with hr budgets of 5.4 and 4.8 ns, and the          crossing bound as one high-rate period, the  result n0 + 1,515, tag n0 +
     specification bounds the crossings to 12.0 ns               pulse rule at half the period, HR_PERIOD,    2,057, margin 542 in all four
     (Clock switching and stops, Modes and                       sample_word and centre_bits in their tables, frames); tests/clock_gating
     constraints), gives only the 6.0 ns pulse limit             and DETECT_OFFSET as CORRELATOR_LATENCY +    and tests/release_comparison
     and names neither HR_PERIOD nor the 100 MHz                 COMBINER_LATENCY + PEAK_LATENCY + PEAK_HOLD. for the spans
     configuration. A testbench written from the
     interface for the 100 MHz grade would hold its
     ports to the 83.33 MHz budgets. The configuration
     decoder text also omits the zeroed sample word
     register, search control's clock table omits
     centre_bits (clk_search), and the detect offset is
     given as 40 without its derivation.
R2   CI's early run holds only the 83.33 MHz grade's    low      Fixed. .ci/run runs the 100 MHz              signoff run --early with each
     SDC to its limits. A change that breaks the 100             configuration's early check beside the 83.33 configuration in .ci/run
     MHz grade's SDC against its own limits (a budget            MHz one on the same placed database. On
     or bound written for 12.0 ns alone, a wrong 10.0            release 1.2's final layout both early runs
     ns budget in grade.sdc) lands, and only make                pass (sdc 31 of 31 and 34 of 34, longest
     signoff finds it.                                           set_max_delay 12 and 10 ns).
R3   flow/global_place.tcl still labels its step as     low      Fixed. The comment names the flow SDC's      none (comment)
     timing-driven global placement at 12 ns, while the          high-rate period. It changed with the
     flow settings now give every stage HR_PERIOD =              repair fix that redoes the flow from the
     10.0.                                                       floorplan anyway.
R4   With the one left out of the carries' low bit, the low      None in the RTL, whose sign equals margin >  tests/peak_replace (make
     test asks for a margin two above best_margin, so a          best_margin for every value of the three     peak-replace, make signoff,
     candidate one above it does not replace. The                registers. tests/peak_replace now checks     .ci/run), each planted fault
     locked bench passes 17 of 17 at both grades and             replace and the sign against the             failing all three seeds
     tests/release_comparison passes all 2,066 runs              specification's rule at the extremes, at
     against release 1.2, and these were the change's            ties and at random, and fails on this fault
     only evidence.                                              and on either operand left uninverted.
R5   The word-width table has no row for the 26-bit     low      Fixed. A row and a note give the bound (25   specification, Word widths;
     comparison word, whose partial sums wrap, and               bits, 26 kept) and the exact sign by Section tests/peak_replace at the
     gives T K as 23 bits where threshold_product,               3.2 Overflow of the thesis "Single-chip      declared extremes
     margin and best_margin are declared 24                      programmable digital filter".
     (PRODUCT_W).
==== ================================================== ======== ============================================ ==============================

Cases worked without a fault:

- Window edges (read). After an accepted detection, remaining is
  F + W' - 1 in the next cycle and counts down, so the window takes the
  detections of n_pred - W to n_pred + W. At W = 0 that is n_pred alone,
  with accept taking precedence over the coast at remaining 0, and at
  W = 255 it is n_pred - 255 to n_pred + 255. The count runs from the detect
  cycle, so the offset enters only TAG_DELAY (2,014), the capture's
  BASE_OFFSET (294) and RESTART_LEAD (777), all unchanged because
  DETECT_OFFSET is 5 + 1 + 2 + 32 = 40. The flywheel case passes in both
  configurations.
- Early preamble (simulated). tests/release_comparison on this RTL gives
  1,964 sweep runs (preambles 200 to 800 samples early, W = 0 to 255) equal
  to release 1.1's RTL at every port. Threshold runs differ only for tlast
  n_pred - 250 to n_pred - 221, inside the free span.
- Longest search (simulated). The timeline probe gives the result at
  n0 + 1,515 and a margin of 542 to n0 + 2,057 in all four workload frames.
  The frequency pass is longest with every pair kept, as in the workload,
  and the CORDIC and the hypothesis passes have fixed lengths. centre_bits
  and the normalize shift add no cycle.
- Configuration packet against sample_word (read, simulated). sample_word
  takes, on the same clk_core edge and reset, what beat_data gated by
  beat_valid and beat_user would show, and the packet logic still reads the
  beat registers. The bound comparison found sample_word equal to release
  1.2's sample_data at every core edge of the twelve cases (43,708 edges
  and 26 configuration beats in the config case). With the idle branch
  removed it failed.
- centre_bits (read, simulated). It is loaded from centre at every
  clk_search edge outside a multiply step, including the edge that ends each
  lane and the centre_valid edge that starts the first, and centre changes
  only at centre_capture, once in each search. The bound comparison found
  centre_bits[10] equal to centre[prepare_bit] at every multiply edge
  (1,584 in the fades case). A copy not reloaded at a lane's end failed it
  and the bench's doppler case.
- Correlator and squares (simulated). The two correlators gave equal
  correlation, component_square, square, energy and power in every cycle,
  with the components weighted toward -128, -127 and 127. A group constant
  off by one and a cross term shifted by 4 instead of 5 both failed. No
  register is added, so CORRELATOR_LATENCY stays 5.
- Normalize shift (read). bit_length(x >> 15) equals the larger of
  bit_length(x) - 15 and 0 for the 36-bit magnitude, the 21 bits kept hold
  every bit above bit 14, and magnitude and normalize_shift are still
  loaded in the MAGNITUDE and SHIFT phases.
- Core reset, rate switch and clock stop with data in a new register (read,
  simulated). sample_word clears at the first reset edge as beat_valid
  does. centre_bits and magnitude are on clk_search, which the gate opens
  during a core reset, and a stop halts clk_core and both gated clocks
  together. The bound comparison held through the core_reset,
  reset_lengths, rate_switch and mux_reset cases.
- First cycle after each reset (read). After a core reset sample_word is 0
  until the first accepting edge, which loads the beat as beat_valid does.
  After a mux reset R1 loads the beat, and clock_resumed acts on neither.
  centre_bits is reloaded from the second reset edge on and is read only
  from the centre_valid edge, which reloads it. group_sum and
  component_square have no reset, as before, and the detector blanks until
  t0 + 255.
- Scan (read). scan_replace makes every flop outside u_rate_mux a scan flop,
  sample_word on clk_core and centre_bits and magnitude on clk_search. Both
  gates take test_mode on SCE, so clk_search passes scan_clk in shift and in
  capture. Stitching by name puts centre_bits among search control's
  clk_core and clk_search registers, where prepare_bit already was, and
  hold in shift is repaired in the flow and timed at ss and ff by sign-off.
  tests/scan_flush was not run, because it needs the final netlist.
- Gating setup and hold at 10 ns (read). Sign-off times setup at every gate
  copy's GATE pin at ss in hr (10.0 ns, 0.30 ns of uncertainty, 5% OCV) and
  in lr, and hold at ss and ff in every mode, including the shift path from
  rst_n through the test-mode bypass (40 ns). It does not time a core_rst_n
  change at E_last, taken while clk_core is held low (specification,
  Power), nor test_mode on SCE, which every mode holds by case analysis.
  The thinnest figure measured so far is the search gate's enable,
  +0.168 ns in hr after the tree's repair on placement estimates
  (runs/speed_grade.rst). Its routed figure has not been measured.
- Bounds of one high-rate period (read, run). Every such set_max_delay
  (rate_low and clk_rst_n, the synchronizers' first stages, rst_n and the
  stop warnings) in the mode SDCs and the flow SDC is set from hr_period, as
  are the hr port budgets and the 3% uncertainty. grade.sdc stops on a
  missing HR_PERIOD or one that is neither grade's. The early runs give the
  longest set_max_delay as 12 ns and 10 ns.
- The flow SDC's test_mode and scan_en (read). Every sign-off mode holds
  test_mode (0 in hr and lr, 1 in shift) and scan_en (0, 0, 1), so no
  sign-off path starts at either. With test_mode at 0 the flow no longer
  sees the shift path from rst_n through the bypass to the gate enables.
  That path has 22 ns in shift, its input hold counts from the mean clock
  arrival, and the endpoint table found no failing shift endpoint after the
  tree's repair (runs/speed_grade.rst). Sign-off times it. The change of
  scan_en between shift and capture is timed in no mode, as in release 1.2.
- Replace arithmetic (read, run). An inverted operand is -x - 1 modulo 2^26,
  so the sum and the carries with the one in their low bit give M - T K -
  best_margin - 1 modulo 2^26. With the operands at their declared widths
  (candidate_metric METRIC_W = 23 bits, threshold_product and best_margin
  PRODUCT_W = 24) the value lies between -2^25 + 1 and 2^23 - 2, so the sign
  bit is exact (Section 3.2 Overflow of the thesis "Single-chip programmable
  digital filter") and greater_margin is M - T K > best_margin for every
  register value. With a candidate, margin is M - T K without wrap, so the
  test equals margin > best_margin. Without one, greater_margin is 0 where
  the old 24-bit margin wrapped and its comparison was often 1. Neither
  reaches a register, because replace is gated by candidate and best_margin
  loads only on replace. The yosys equivalence proved replace and all 211
  register and output bits equal to fca0d08's. The forced-operand comparison
  gave no mismatch over 1,600 combinations of the extremes (M at 0, 2^22 and
  2^23 - 1, T K at 0, 2^20 - 1, (2^20 - 1) x 8 and 2^24 - 1, best_margin at
  0, 2^23 - 1 and 2^24 - 1, holding 0 and 1), 1,116 vectors at and within
  two of a tie, among them M at its largest and M = T K, and 2,000,000
  random ones. greater_margin was 0 in all 750,587 vectors below the
  threshold.
- Ties (run). A candidate whose margin equals best_margin while one is held
  does not replace, and one greater by one does. The forced-operand
  comparison had 199,844 ties. The two-module comparison (825,121 cycles,
  thresholds from 0 to 2^20 - 1, K up to 15, min_kept 0 to 8, core resets
  and live_enable drops) had 21,282 ties while holding, 399 of them at
  best_age 31, where the tie lets the confirm through, and 9,866 margins
  greater by one. Every register and output was equal to fca0d08's in every
  cycle.
- Window edges and the detect offset (run). Preambles with their peak at
  n_pred - W and at n_pred + W, and one sample outside each, at W = 0 and
  W = 255 and both sweep strengths, were run with this RTL and fca0d08's
  side by side (28 runs at 12.0 and 10.0 ns). Every detect pulse fell on
  the same edge in both, 40 edges after the peak's accept edge, and the
  ports were equal. Both accept the peaks at n_pred - 255 and n_pred +
  255, and at n_pred for W = 0, and coast one sample outside, except for a
  peak at n_pred - 256 at W = 255, which both accept at n_pred - 192 from
  the preamble's later run (G4).
- First cycles after a reset and after the warm-up (read, run). The core
  reset clears holding, so confirm is 0 whatever the free-running best_age,
  and the first candidate replaces, because best_margin, which has no reset,
  is not read while holding is 0. No candidate is taken before settled
  (WARMUP = 263 cycles). In the two-module comparison (four-state) reset
  pulses of 1 to 64 cycles gave best_age every value at the first settled
  cycle. Of 461 first settled cycles, 12 had best_age 31, 152 a candidate,
  and one best_margin still unknown after power-up, and replace was never
  unknown. confirm was 0 in all 4,206 cycles with best_age 31 and no
  candidate held.
- Planted faults (run). threshold_product left uninverted makes a tie
  replace, and best_margin left uninverted makes every candidate replace.
  Each fails the bench in 11 of its 17 runs at 83.33 MHz (the locking
  frame's tag loses its detected bit at beat 570), the equivalence (replace
  unproven), and both comparisons. With the carry's one left out, only the
  review's comparisons and tests/peak_replace fail (R4).
