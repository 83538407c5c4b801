Shaula-ACQ specification
========================

Shaula-ACQ is the burst acquisition engine of a ground-station coherent
laser-communication modem. It takes one dual-polarization sample per clock from
the coherent front end at its west edge, finds the preamble of every burst,
estimates the Doppler rate and the 2x2 polarization matrix of the channel, and
passes the stream on to the demodulator at its east edge after a fixed latency
of 2,056 cycles. The first sample after each preamble leaves with the frame
tag, and the channel estimate leaves beside it on a separate bus.

The block is one flat level, ``shaula_acq``, in the sky130hd library with six
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and about 38,000 cells at the
planned four search lanes. It runs from clk_hr in the high-rate mode and from
clk_lr (25.0 ns) in the low-rate mode, and both rates are closed on one layout
together with the scan shift mode. clk_hr is 12.0 ns in the 83.33 MHz speed
grade and 10.0 ns in the 100 MHz grade. One layout serves both grades, and
each grade has its own sign-off configuration and constraints (Modes and
constraints). Ports, registers and transfer timing
are given in the Shaula-ACQ interface specification. The widths and constants
named here are parameters of the package ``shaula_pkg``.

Frame format
------------

A frame starts with a preamble of 256 samples, eight repetitions of a 32-symbol
segment, and continues with the payload up to the next preamble. The frame
length F, counted from one preamble start to the next, is a configuration field
between 4,096 and 1,048,576 samples. The X polarization carries segment P and
the Y polarization carries segment Q. Both are QPSK sequences whose components
are +1 or -1. Preamble sample n (n = 0 first) carries symbol i = n mod 32, and
the first payload sample is the tagged sample.

The package holds each segment as two masks. Bit i set means that component i
of the symbol is -1.

======== ============== ============== ==================================
sequence parameter      value          signs of symbols 0 to 31
======== ============== ============== ==================================
P re     P_RE_NEGATIVE  32'h580ce0be   ``+-----+-+++++---++--+++++++--+-+``
P im     P_IM_NEGATIVE  32'hb04acedf   ``-----+--+---++--+-+-++-+++++--+-``
Q re     Q_RE_NEGATIVE  32'hf2a64a14   ``++-+-++++-+-++-++--++-+-+-++----``
Q im     Q_IM_NEGATIVE  32'h1ae06475   ``-+-+---+++-++--++++++---+-+--+++``
======== ============== ============== ==================================

Q is P with every odd symbol negated, :math:`Q_i = (-1)^i P_i`. Each segment
has energy 64, and the aligned cross-correlation of the pair is zero:

.. math::

   \sum_{i=0}^{31} P_i \overline{Q_i} = \sum_{i=0}^{31} (-1)^i \lvert P_i \rvert^2
   = 2 \sum_{i=0}^{31} (-1)^i = 0

The two segments therefore form an orthogonal training pair, and the
least-squares estimate of the channel matrix reduces to four correlations and a
fixed scale. The periodic autocorrelation of P peaks at 64 with sidelobes of at
most 8.95, which is the live detector's margin against a misaligned window.

A sample word is {XI, XQ, YI, YQ}, 8-bit two's complement each, with XI in bits
31:24. Below, :math:`x(n) = XI + j\,XQ` and :math:`y(n) = YI + j\,YQ`, and
:math:`x_r`, :math:`x_i` are the real and imaginary parts. A product with the
conjugate of a symbol p is

.. math::

   \operatorname{Re}(x\bar{p}) = x_r p_r + x_i p_i, \qquad
   \operatorname{Im}(x\bar{p}) = x_i p_r - x_r p_i

All arithmetic is exact integer arithmetic. The operator :math:`\ggg`
(``>>>``) is an arithmetic shift right, which rounds towards minus infinity, and
:math:`\gg` is a shift right of an unsigned value.

Data flow
---------

All units run at one sample per cycle. A sample is accepted at an edge of the
core clock, and the index t of that edge is the index of the sample. From the
input register the stream goes three ways: into the live detector
(correlator, combiner and peak detector), into the capture banks, and into the
delay line. A confirmed peak freezes the capture and starts a search over the
stored preamble. The search result and the frame tag meet the delayed stream at
the east output.

======================= ========================== ==============================================
instance                module                     function
======================= ========================== ==============================================
u_rate_mux              rate_clock_mux             glitch-free mux of clk_hr and clk_lr, scan mux, core clock
u_reset                 reset_control              rst_n synchronizer, bypassed in test mode
u_config                config_decoder             input register, configuration packets
u_correlator            preamble_correlator        live correlation with P, energy and power
u_combiner              repetition_combiner        sum of eight repetitions, fade decisions
u_peak                  peak_detector              candidate test, peak hold, detect pulse
u_capture               capture_buffer             1,024-sample circular buffer in two banks
u_search                search_control             frequency pass, hypothesis passes, selection
u_search.u_frequency    frequency_estimator        lag-one sum, CORDIC, centre of the kept pairs
u_search.u_lane[l]      search_lane                NCO, derotation, four correlations, metric
u_search.u_polarization polarization_estimator     scaling of the winning correlations
u_flywheel              flywheel                   frame prediction, window, misses, tags, live detector clock enable
u_delay                 delay_line                 2,047-word delay in four banks, valid bits
u_east                  east_output                output registers, tag and estimate beats
u_search_gate           clock_gate                 clock gate of the search (Power)
u_live_gate             clock_gate                 clock gate of the correlator and combiner (Power)
======================= ========================== ==============================================

Rate mux
~~~~~~~~

The rate mux makes clk_acq from clk_hr or clk_lr as selected by rate_low (1
selects clk_lr), and passes scan_clk instead when test_mode is 1. Each rate
side has a request synchronizer in its pin clock domain and two gate latches
(``sky130_fd_sc_hd__dlxtn_1``) whose GATE_N is that side's pin, so that the
enables change only while the pin clock is low. The gate stage has one
three-input NAND (``sky130_fd_sc_hd__nand3_4``) for each latch, of the pin
clock, the latch output and the inverted test_mode, and a two-input NAND of
scan_clk and test_mode. The merge stage is a three-input NAND of the two rate
gates and the scan gate. The mux also gives stop_warning, which is synchronous
to clk_acq and high during the last clk_acq cycle before clk_acq stops, and the
core clock clk_core. The switching protocol is given under Clock switching and
stops.

A rate pin therefore reaches clk_acq and clk_core through exactly two NAND3
stages. A rising pin edge passes the series pull-down of the gate NAND and the
parallel pull-up of the merge NAND, and a falling edge the reverse, so the slow
and fast transitions of the two stages add to nearly the same delay for both
edges and neither phase of the pin clock is shortened.

The balance holds only where both stages lag by the same amount on their
falling output, and that lag grows with a stage's load. The RTL instantiates
every NAND3 as ``nand3_4``, and the tree stage (flow/cts.tcl) sizes three of
them for their routed loads. The clk_acq merge drives one cell of the ungated
chain and becomes a ``nand3_1``, and the two core gates, which drive only the
core merge, become ``nand3_2``, while the core merge keeps its ``nand3_4`` for
the spine. With all seven cells at ``nand3_4``, the fourth pass's routed
netlist simulation at ss shortened the high phase of clk_acq by 34 ps and the
low phase of clk_core by 26 ps. The same wires timed with the sized cells
leave 5 ps (clk_acq) and 11 ps (clk_core) at ss, and 11 ps and 14 ps at ff.
A pin clock at exactly the grade's period at 50% has no margin below half of it
(6.0 ns at 12.0 ns, 5.0 ns at 10.0 ns), so the rate-switch simulation's pin
clocks run from the grade's period to 40 ps above it.

Reset control
~~~~~~~~~~~~~

rst_n passes through a two-flop synchronizer in clk_acq without an
asynchronous clear, and both its assertion and its release are synchronous. The
output core_rst_n drives a synchronous reset in the core registers that need
one. The synchronizer runs on the ungated clk_acq. In test mode core_rst_n
follows rst_n directly and is controlled by scan.

Core clock
~~~~~~~~~~

clk_core is built beside clk_acq from its own gate latches and NAND3s on the
same two stages, so the core clock passes no gate of its own after the mux. The
core latch of each side takes the side's gate enable with its own stop warning
masked (enable and not warning). In function mode clk_core is therefore the
selected pin clock gated by the core latch, and in test mode it is scan_clk.

A side's warning rises one edge before the last edge of a stop (E_last) and
passes the core latch in the low phase that follows, so the core clock stays
low at E_last while clk_acq still pulses. At E_last the warning and the enable
fall together while the latch is shut, and the enable keeps both latches of
that side shut from then on. The rate gates stay shut until the restart, where
both latches of the new side open in the same low phase, so the core takes the
first edge after it. Only the side whose gate is open can raise its warning,
because the other side opens only after the closing side's acknowledge has
fallen, so each side's core latch needs only its own warning, and every latch
input is launched on the latch's own pin clock.

All core registers and SRAMs run on clk_core or on one of its two gated
copies, clk_search and clk_live (Power), and to the core a stop is a pause. Only four groups of flops stay on clk_acq: the m_axis_tvalid and
est_valid registers, which load 0 at the last edge, the clock_resumed flag,
which loads stop_warning at each clk_acq edge, and the reset synchronizer.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

Each core clock edge registers s_axis_tdata, s_axis_tvalid, s_axis_tuser and
s_axis_tlast. A beat with tvalid = 1 and tuser = 0 is a sample, and a slot
without a sample carries the value 0 everywhere downstream (correlator, capture
and delay line). The same edge loads that zeroed word into a register of its
own (sample_word, cleared by a core reset), which drives the correlator, the
capture and the delay line. It holds what the beat registers would give after
the gating, in the same cycle, so it adds no stage. A beat with tvalid = 1 and tuser = 1 is a configuration beat.
Its start bit opens a packet, its writes go to shadow registers, and the beat
with tlast applies all shadow registers of the packet at once in a one-cycle
config_apply pulse. The beat format and the packet rules are given in the
interface specification. An open packet is discarded at a core reset and at the
first core edge after a stop, which the clock_resumed flag marks.

Preamble correlator
~~~~~~~~~~~~~~~~~~~

The correlator keeps the last 32 samples and correlates both received
polarizations with P at every sample. The window at n holds samples n-31 to n,
and sample n-31+i meets :math:`\overline{P_i}`:

.. math::

   c_X(n) = \sum_{i=0}^{31} x(n-31+i)\,\overline{P_i}, \qquad
   c_Y(n) = \sum_{i=0}^{31} y(n-31+i)\,\overline{P_i}

Because the symbols are ±1, the four real sums are adder trees of 64 signed
terms without multipliers. The energy and the window power follow:

.. math::

   E(n) = c_{X,r}^2 + c_{X,i}^2 + c_{Y,r}^2 + c_{Y,i}^2, \qquad
   E_s(n) = E(n) \gg 9

.. math::

   \mathit{power}(n) = \sum_{m=n-31}^{n} \left( x_r^2 + x_i^2 + y_r^2 + y_i^2 \right)(m)

The correlator has no reset. An empty slot enters the window as a zero sample
and advances it like any other slot.

Repetition combiner
~~~~~~~~~~~~~~~~~~~

Repetition r = 0 to 7 of a preamble whose last sample is n ends at
n - 32(7 - r), and r = 7 is the newest. A repetition is faded when its received
power is below the fade threshold. The decision is made on power rather than on
correlation energy, and a window with normal power and low correlation is kept
with its low energy. With a decision on energy, a faded last repetition gave the
same kept set and metric 32 samples early, and the tie rule took the early
position.

The power rule alone does not settle a faded first or last repetition. The
window next to it has normal power and is kept, so the position 32 samples
away has one more kept repetition and a metric of 7P + e, where P is the
energy of one repetition and e that of the neighbouring window. The peak
detector therefore ranks candidates by their margin over the threshold, which
gives 7P - 7T at the true position against 7P + e - 8T there. The true
position wins whenever the detect threshold T is above e, which is already
required to keep payload from being detected. The argument needs the window
beyond the preamble's other end to be kept. Where it is faded as well
(silence), the two positions keep the same windows and tie. Where a first or
last repetition is kept with less energy than T and that window is faded, or
kept with more energy than the repetition, the other position has the greater
margin. In both cases the samples also fit a preamble 32 samples away. The
same holds for the last k repetitions or the first k, with the k windows
beyond the other end, which fit a preamble 32k samples away. The detection is
at the position of greatest margin in the run, the earliest on a tie (Peak
detector).

.. math::

   \mathit{faded}(m) = \mathit{power}(m) < T_\mathit{fade}, \qquad
   \kappa_r(n) = \lnot \mathit{faded}\bigl(n - 32(7-r)\bigr)

.. math::

   M(n) = \sum_{r=0}^{7} \kappa_r(n)\, E_s\bigl(n - 32(7-r)\bigr), \qquad
   K(n) = \sum_{r=0}^{7} \kappa_r(n)

The fade decision of window m is taken once, when power(m) reaches the
combiner, with the fade threshold then latched by the peak detector, and is
stored with :math:`E_s(m)` in a 224-word store (COMBINER_DEPTH). The combiner
outputs M, K and kept_mask, with bit r equal to :math:`\kappa_r`.

Peak detector
~~~~~~~~~~~~~

Sample n is a candidate when

.. math::

   K(n) \ge 1 \quad\text{and}\quad M(n) \ge T_\mathit{det}\,K(n)

and its margin is :math:`M(n) - T_\mathit{det}\,K(n)`. A candidate qualifies
when :math:`K(n) \ge K_\mathit{min}`. Under the operating conditions every
window that holds no preamble sample has :math:`E_s` below
:math:`T_\mathit{det}`, so a candidate keeps at least one window of a
preamble. The candidates of a preamble whose last sample is p therefore lie
from p - RUN_SPAN to p + RUN_SPAN, with RUN_SPAN = PREAMBLE_LEN - 1 = 255,
and they are called its run.

The detector holds the best candidate so far and replaces it only with a
strictly greater margin, so the earlier of two equal candidates wins. When the
best candidate n0 is PEAK_HOLD = RUN_SPAN = 255 samples old with no greater
candidate in n0+1 to n0+255, it is confirmed and cleared. A confirmed best is
a detection when it qualifies and is eligible (below). The detect pulse is then
given together with detect_kept_mask (the kept_mask of n0). Any other
confirmed best is cleared without a pulse.

The hold spans a whole run. Every candidate of a run that comes before its
greatest candidate lies within 255 samples of it and is replaced by it, and
every candidate after it lies within its hold. A run therefore has exactly one
confirmed best, the candidate of greatest margin in the run (the earliest of
equal ones), called its peak, and one preamble gives at most one detection.
A preamble whose peak does not qualify gives none.

Under the operating conditions the peak is the preamble's end p. The position
p + 32k (k = 1 to 7) keeps repetitions k to 7 and k windows after the
preamble, and p - 32k keeps repetitions 0 to 7 - k and k windows before it.
Each outside window is faded, and so not kept, or is kept with :math:`E_s`
below :math:`T_\mathit{det}` and lowers the margin, while each repetition with
:math:`E_s` above :math:`T_\mathit{det}` raises it. A window between two
alignments holds parts of two repetitions and less correlation energy than
either. Where the last k repetitions, or the first k, are faded or kept with
no more energy than :math:`T_\mathit{det}`, and the k windows beyond the
preamble's other end are as weak (silence, or payload), the samples also fit a
preamble 32k samples away. The peak is then the position of greatest margin in
the run, the earliest on a tie, and there is no detection when it keeps fewer
than :math:`K_\mathit{min}` repetitions, even where p qualifies. For example,
after at least 32 empty slots a preamble whose repetition 7 is zero keeps the
same seven windows at p and p - 32, and p - 32 is detected. After at least 160
empty slots, with :math:`T_\mathit{det}` 4,096, a preamble whose repetitions 0
to 3 have an :math:`E_s` of about 6,140 and whose repetitions 4 to 7 have
about 2,300 has a margin of about 1,000 at p and of about 8,190 at p - 128,
which keeps repetitions 0 to 3. It is detected at p - 128 with min_kept 4 and
not at all with min_kept 6. These samples are also those of a preamble that
ends at p - 128 with its first four repetitions faded, and no rule on the
windows can tell the two apart.

Positions of the run that keep more windows than p, because a window of
payload takes the place of a faded repetition, have a smaller margin than p
and are never confirmed. A preamble with fewer than :math:`K_\mathit{min}`
repetitions kept at p is therefore not detected at all.

The live path takes CORRELATOR_LATENCY = 5 cycles in the correlator,
COMBINER_LATENCY = 1 in the combiner and PEAK_LATENCY = 2 in the detector, and
the detect pulse for a peak at n0 occurs in cycle n0 + DETECT_OFFSET, where n0
is the accept edge of the last preamble sample and

.. math::

   \mathrm{DETECT\_OFFSET} = \mathrm{CORRELATOR\_LATENCY} + \mathrm{COMBINER\_LATENCY}
   + \mathrm{PEAK\_LATENCY} + \mathrm{PEAK\_HOLD} = 5 + 1 + 2 + 255 = 263

The package and the model derive DETECT_OFFSET from these four parameters. The
capture's read base, the tag delay, the search's start edge, both gates' spans
and the restart lead count from it, so a register stage added on the live path
is counted in its unit's latency and moves them together, while n0 and the
ports stay where they are. A stage that the live path shares with the
capture's write path would also move the capture's write depth, which the read
base takes separately. The figures in this specification are given for
DETECT_OFFSET = 263.

The detector latches detect_threshold, fade_threshold and min_kept while it
holds no candidate, and its copy of fade_threshold is the one the combiner
uses. After a core reset the detector takes no candidate until its windows hold
only samples accepted after the reset. No n earlier than t0 + 255 is a
candidate, where t0 is the first accept edge after the reset. The blanking is
needed because the correlator window and the combiner store are not reset.
A best earlier than t0 + 510 = t0 + 255 + RUN_SPAN is not eligible, because
its run can begin before t0 + 255, where no candidate was tested, and its
peak can lie there. A preamble that ends before t0 + 510 is therefore not
detected, and one that ends at t0 + 510 or later is detected as without the
reset, since its whole run is tested. The detector blanks in the same way
while the correlator and combiner clock is stopped and after it restarts
(Power).

Capture buffer
~~~~~~~~~~~~~~

Two capture banks form a 1,024-sample circular buffer that is written in each
cycle, with empty slots written as 0. The accepted-detection pulse (cycle
n0 + DETECT_OFFSET) freezes the writes, and at that moment the buffer holds
preamble samples n0-255 to n0. The search reads them in that order through
read_index i = 0 to 255, which returns sample n0-255+i after
CAPTURE_READ_LATENCY cycles. In the freeze cycle the write register holds
sample n0 + DETECT_OFFSET - 1, so the first preamble sample lies
PREAMBLE_LEN + DETECT_OFFSET - 2 = 256 + 263 - 2 = 517 words behind the write
pointer (the read base, BASE_OFFSET).
The writes resume (release) when the search has read its last sample. The write
port is idle while the capture is frozen, and the two ports cannot meet on one
address.

Search control
~~~~~~~~~~~~~~

A search starts at the capture freeze, where search_control latches rate_base,
rate_step and detect_kept_mask. It runs one frequency pass and then PASSES
hypothesis passes, each reading the 256 preamble samples once and presenting
each sample to all lanes in the same cycle.

The hypotheses are h = p x LANES + l for pass p and lane l, with
PASSES = ceil(12 / LANES). A lane whose h is 12 or more is idle and takes no
part in the selection. The rate and start frequency of hypothesis h are

.. math::

   \rho_h = \bigl(\mathrm{sext}(\mathit{rate\_base}) + h\,\mathrm{sext}(\mathit{rate\_step})\bigr) \ \mathrm{mod}\ 2^{32}

.. math::

   f_{0,h} = \Bigl(f_c - \bigl((\rho_h\, n_{c8}) \ggg 3\bigr)\Bigr) \ \mathrm{mod}\ 2^{32}

where :math:`\rho_h` is read as a signed 32-bit value, the product is formed at
full width, and :math:`f_c` and :math:`n_{c8}` come from the frequency pass.
The coarse frequency is measured in the middle of the kept repetitions. Each
lane starts at that frequency moved back by its rate, and only the right
hypothesis leaves no residual phase ramp.

At the end of each pass the lanes' metrics are compared in the order
h = 0, 1, ..., 11, and the best is replaced only by a strictly greater metric,
so a tie keeps the lower h. search_control keeps the best metric, its h and its
four correlations after each pass, and a winner of an early pass survives the
later ones. After the last pass, result_valid is raised and held until the east
output takes the result with the tag.

Frequency estimator
~~~~~~~~~~~~~~~~~~~

In the frequency pass lane 0 runs with phase, frequency and rate 0, where the
derotation is :math:`x' = 4x` without rounding. It dumps the segment
correlations of each repetition r, over preamble samples 32r to 32r+31:

.. math::

   s_{X,r} = \sum_{i=0}^{31} x'(32r+i)\,\overline{P_i}, \qquad
   s_{Y,r} = \sum_{i=0}^{31} y'(32r+i)\,\overline{P_i}

With the pair weights :math:`w_k = \kappa_k \wedge \kappa_{k-1}` from detect_kept_mask,
k = 1 to 7, the lag-one sum is

.. math::

   Z = \sum_{k=1}^{7} w_k \left( s_{X,k}\,\overline{s_{X,k-1}} + s_{Y,k}\,\overline{s_{Y,k-1}} \right)

It is normalized to 16 bits with :math:`m = \max(\lvert Z_r \rvert, \lvert Z_i
\rvert)` and :math:`s = \max(0, \mathrm{bitlength}(m) - 15)`, giving
:math:`a = Z_r \ggg s` and :math:`b = Z_i \ggg s`.

A CORDIC in vectoring mode takes the angle of (a, b) in units of
:math:`2^{-16}` turn, modulo :math:`2^{16}`. It starts with acc = 0, x = a,
y = b, or when a < 0 with acc = :math:`2^{15}`, x = -a, y = -b. Then for
i = 0 to 15:

.. math::

   y \ge 0:\quad (x, y) \leftarrow \bigl(x + (y \ggg i),\ y - (x \ggg i)\bigr),
   \quad \mathit{acc} \leftarrow \mathit{acc} + T_i

.. math::

   y < 0:\quad (x, y) \leftarrow \bigl(x - (y \ggg i),\ y + (x \ggg i)\bigr),
   \quad \mathit{acc} \leftarrow \mathit{acc} - T_i

with :math:`T_i = \mathrm{round}\bigl(2^{16} \arctan(2^{-i}) / 2\pi\bigr)`,
rounded half away from zero:

==== ===== ===== ===== ===== ===== ===== ===== ===== ==== ==== ==== ==== ==== ==== ==== ====
i    0     1     2     3     4     5     6     7     8    9    10   11   12   13   14   15
T_i  8192  4836  2555  1297  651   326   163   81    41   20   10   5    3    1    1    0
==== ===== ===== ===== ===== ===== ===== ===== ===== ==== ==== ==== ==== ==== ==== ==== ====

The angle is acc read as a signed 16-bit value, the phase advance over one
32-sample segment. The coarse frequency in units of :math:`2^{-32}` turn per
sample is

.. math::

   f_c = \mathrm{sext}(\mathit{angle}) \ll 11

which covers ±1/64 turn per sample.

The centre of the kept pairs, in eighths of a sample, comes from
:math:`S = \sum k\,w_k` and :math:`C = \sum w_k`:

.. math::

   n_{c8} = \bigl((256 S - 4 C)\,\mathit{RECIP}[C] + 32768\bigr) \gg 16,
   \qquad n_{c8} = 1020 \text{ when } C = 0

with RECIP = 65536, 32768, 21845, 16384, 13107, 10923, 9362 for C = 1 to 7. This
is :math:`8(32S/C - 0.5)`, the mean of the pair midpoints 32k - 0.5, and the
default 1020 is the preamble's middle, 127.5 samples. Over all kept patterns
:math:`n_{c8}` lies between 252 and 1,788.

The lag-one sum assumes that the phase step between adjacent segments changes
little across the preamble. A rate :math:`\rho` turns the step by
:math:`1024\rho` turn from one pair to the next, so the seven pairs spread
over :math:`7168\rho` turn and the sum loses its direction as that spread
nears half a turn. The model's cases resolve rates up to 196,608 units
(4.6e-5 turn per sample squared, a spread of 0.33 turn). With a rate step of
65,536 units the hypothesis at 11 steps is not recovered, so the sweep's rates
must be kept within that range.

Search lanes
~~~~~~~~~~~~

Each lane is a quadratic-phase NCO with a sine and cosine table, two complex
derotators and four complex correlators. Over preamble samples n = 0 to 255 the
phase accumulates the frequency and the frequency accumulates the rate, modulo
:math:`2^{32}`:

.. math::

   \varphi_0 = 0,\quad f_0 = f_{0,h},\qquad
   \varphi_{n+1} = \varphi_n + f_n,\quad f_{n+1} = f_n + \rho_h

Sample n is derotated with the table entry at :math:`a_n = \varphi_n[31{:}24]`:

.. math::

   x'_r = (x_r C[a] + x_i S[a]) \ggg 6, \qquad x'_i = (x_i C[a] - x_r S[a]) \ggg 6

and likewise for y, where :math:`C[a] = \mathrm{round}(256 \cos(2\pi a/256))`
and :math:`S[a] = \mathrm{round}(256 \sin(2\pi a/256))`, rounded half away from
zero. The correlations over the preamble, with i = n mod 32, are

.. math::

   X_P = \sum_{n=0}^{255} x'(n)\,\overline{P_i},\quad
   X_Q = \sum_{n=0}^{255} x'(n)\,\overline{Q_i},\quad
   Y_P = \sum_{n=0}^{255} y'(n)\,\overline{P_i},\quad
   Y_Q = \sum_{n=0}^{255} y'(n)\,\overline{Q_i}

The lane metric is the energy of the eight components after the estimate's
scaling:

.. math::

   \mathit{metric} = \sum_{v} (v \ggg 5)^2, \qquad
   v \in \{X_{P,r}, X_{P,i}, X_{Q,r}, X_{Q,i}, Y_{P,r}, Y_{P,i}, Y_{Q,r}, Y_{Q,i}\}

In segment mode (the frequency pass) the lane also dumps :math:`s_{X,r}` and
:math:`s_{Y,r}` at the end of each 32 samples.

Polarization estimator
~~~~~~~~~~~~~~~~~~~~~~

Because P and Q are orthogonal with energy 64 per segment, the least-squares
estimate of the channel matrix is the four correlations of the winning
hypothesis divided by 8 x 64 = 512. The estimator keeps four more fractional
bits, and each component of the estimate is :math:`v \ggg 5`, the correlation
times :math:`2^{-9}` with four guard bits. X_P and Y_P estimate the X
transmit polarization seen on the X and Y receivers, and X_Q and Y_Q the Y
transmit polarization.

Flywheel
~~~~~~~~

The flywheel has two states, ACQUIRE after reset and LOCKED. It is busy from an
accepted detection or a coast decision through the cycle in which that frame's
tagged sample is on the east port, and also while a search runs. For a tag on
sample n + 1 that is cycle n + 2,057, which begins at the edge that presents
the sample.

- In ACQUIRE a detection while not busy is accepted. It freezes the capture,
  starts the search, schedules the tag for sample n0 + 1 and moves to LOCKED
  with the predicted peak :math:`n_\mathit{pred} = n_0 + F` and misses = 0.
  A detection while busy is dropped.
- In LOCKED a detection with :math:`\lvert n_0' - n_\mathit{pred} \rvert \le W`
  is accepted in the same way, with :math:`n_\mathit{pred} \leftarrow n_0' + F`
  and misses = 0. Any other detection is dropped.
- If no detection is accepted by cycle :math:`n_\mathit{pred} + W +
  \mathrm{DETECT\_OFFSET}` (:math:`n_\mathit{pred} + W + 263`), the frame is
  coasted. A tag with detected = 0 is scheduled for sample
  :math:`n_\mathit{pred} + 1`, misses is incremented and
  :math:`n_\mathit{pred} \leftarrow n_\mathit{pred} + F`. When misses reaches
  miss_limit, that frame is still tagged and the state returns to ACQUIRE.

F, W and miss_limit are latched at each accepted detection and coast decision,
which are the flywheel's predicted frame starts. A coast decision compares the
raised miss count with the miss_limit latched at the previous decision and
returns to ACQUIRE when the count is at least that value. The miss_limit that
it latches applies from the next decision, so a limit lowered from 15 to 1 at
8 misses lets the next coast stay in LOCKED, and the coast after it returns.
After a coast that returns to ACQUIRE, a detection whose pulse comes in cycle
:math:`n_\mathit{pred}` + 2,057, while the tagged sample is on the port, is
dropped, and one in cycle :math:`n_\mathit{pred}` + 2,058 or later is
accepted. Here :math:`n_\mathit{pred}` is the coasted frame's own.

The frame count counts tags from reset (the first tag carries 0) and wraps at
:math:`2^{16}`. Because F is at least 4,096 and the latency is 2,056, at most
one tag is pending at any time. A LOCKED window starts at least
4,096 - 255 = 3,841 samples after the
previous accepted peak and cannot overlap the busy time of that frame.

A decision loads the tag countdown with TAG_DELAY = LATENCY - DETECT_OFFSET -
EAST_OUTPUT_STAGES - 1 = 2,056 - 263 - 1 - 1 = 1,791 (less W for a coast, whose
decision comes W cycles after that of a peak at n_pred), so the tag pulse
comes in the cycle before sample n0 + 1 enters the east output register,
whatever DETECT_OFFSET is. The tag belongs to the slot of sample n0 + 1 whether
or not that slot carries a sample. For an empty slot the tag is not shown, but the frame count advances
and the estimate leaves in that cycle.

Delay line
~~~~~~~~~~

Four delay banks hold a 2,048-word ring with span D = DELAY_SPAN = 2,047. The
read address is the write address plus 1, modulo 2,048, in each cycle. A word
is therefore read 2,047 cycles after it was written, and a read cannot meet a
write on one address. A 2,047-bit shift register beside the banks carries one valid
bit per word of the span and is cleared by a core reset. An empty slot
therefore comes out as m_axis_tvalid = 0 one latency later, whatever the
pattern of gaps. The macros give read data after the falling edge, and the read
data must go straight into a register at the bank's read-port edge.

East output
~~~~~~~~~~~

The output registers present the delayed stream on m_axis, add the tag on the
tagged sample, and send the three estimate beats on est_data, starting in the
tagged sample's cycle. Data outputs are 0 whenever their valid is low, except
during a clock stop, when they hold their last value. The two valid registers
are the ones on the ungated clk_acq and load 0 at the last edge before a stop.

Word widths
-----------

Widths are set by the method of the thesis "Single-chip programmable digital
filter" (University of Calgary). Section 3.2 Overflow bounds the signal at each
critical node by the input bound times the sum of absolute values of the
node's response to a unit input, equation 3.12. A word that holds this bound
never overflows. Sections 3.3 Signal Quantization and 4.4 A General Noise
Bound treat truncation as a bounded error input, and equation 4.62 bounds the
truncation noise at the output by the error bound times the sum of absolute
values of the response from each truncation node. Guard bits are kept so that
this noise stays under one LSB of the estimate.

The input bound is 128 per component. Products with P and Q are
sign changes, and the response of a correlation component to one input
component has an absolute sum equal to the number of taps. The table gives the
bound at each node and the bits that hold it.

=========================== ============== =============================== ==================
node                        parameter      bound                           bits
=========================== ============== =============================== ==================
input component             COMPONENT_W    128                             8 signed
correlator group of 4 taps  (GROUP_W)      4 x (128 + 128) = 1,024         12 signed
live correlation component  LIVE_CORR_W    32 x (128 + 128) = 8,192        15 signed
component square                           128² = 16,384                   15 unsigned
energy E                                   4 x 8,192² = 2^28               29 unsigned
stored energy E >> 9        ENERGY_W       2^19                            20 unsigned
window power                POWER_W        32 x 4 x 128² = 2^21            22 unsigned
metric M                    METRIC_W       8 x 2^19 = 2^22                 23 unsigned
threshold times K                          (2^20 - 1) x 8 < 2^23           23 unsigned
replace comparison          (COMPARE_W)    (2^20 - 1) x 8 + 2^22 + 1       25 signed, 26 kept
table C, S                  TABLE_W        256                             10 signed
derotated component         DEROTATED_W    128 x (181 + 181) / 64 = 724    11 signed, 12 kept
segment correlation         SEGMENT_CORR_W 32 x (512 + 512) = 32,768       17 signed
lag-one sum                 LAG_SUM_W      7 x 2 x 2 x 32,768² = 7 x 2^32  36 signed
magnitude above bit 14                     7 x 2^32 / 2^15 = 7 x 2^17      20 unsigned, 21 kept
CORDIC input a, b           CORDIC_IN_W    2^15                            16 signed
CORDIC x, y                 CORDIC_W       2^16 x 4.768 = 312,497          20 signed
angle                       ANGLE_W        one turn, modulo 2^16           16
centre n_c8                 CENTRE_W       1,788                           11 unsigned
phase, frequency, rate      PHASE_W        one turn, modulo 2^32           32
lane correlation            LANE_CORR_W    256 x 2 x 724 = 370,688         20 signed
estimate v >>> 5            ESTIMATE_W     370,688 / 32 = 11,584           15 signed, 16 kept
lane metric                 LANE_METRIC_W  8 x 11,584² = 1,073,512,448     30 unsigned
=========================== ============== =============================== ==================

Notes on the table:

- The live correlation bound 8,192 is reached (all components -128 against
  -1 symbols), and 14 bits are not enough.
- Each group of four taps is reduced in carry-save form, with a negated
  component entering inverted and the group's count of missing ones added
  as a constant. Every partial sum is taken modulo :math:`2^{12}`, which
  holds the group's bound by Section 3.2 Overflow of the thesis, so the
  group sum is exact.
- A component square is formed from the signed high nibble h and the unsigned
  low nibble l of c = 16h + l as :math:`\{h^2, l^2\} + 32hl`, where
  :math:`h^2 \le 64`, :math:`l^2 \le 225` and :math:`-120 \le hl \le 105`
  take 7, 8 and 9 bits by the same bound (Section 3.2 Overflow). The square
  is the same word as :math:`c^2`, bounded by 16,384 in 15 bits.
- The normalize shift is the bit length of the magnitude above its low
  CORDIC_IN_W - 1 = 15 bits, which equals :math:`\max(0,
  \mathrm{bitlength}(m) - 15)`, so only those bits are registered. The lag-one
  sum's bound from Section 3.2 Overflow puts them below :math:`7 \times 2^{17}`,
  within 20 bits, and the register keeps 21 (LAG_SUM_W - CORDIC_IN_W + 1).
- The derotation bound uses the largest :math:`\lvert C[a] \rvert + \lvert S[a]
  \rvert` of the table, 181 + 181 = 362 at a = 32 and its neighbours. 724 fits
  in 11 signed bits, and the package keeps 12, one more than the bound needs.
- The segment correlation is formed only in the frequency pass, where
  :math:`\lvert x'_r \rvert \le 512`. The bound :math:`2^{15}` is reached and needs 17
  bits.
- Each term of the lag-one sum is bounded by :math:`2 \times 32768^2 = 2^{31}`
  per polarization.
- After normalization :math:`-2^{15} \le a, b < 2^{15}`, and the half-turn
  fold can make x = :math:`2^{15}`. Each CORDIC step raises
  :math:`\lvert x \rvert + \lvert y \rvert` by at most the factor
  :math:`1 + 2^{-i}`, and the product over 16 steps is 4.768. The true magnitude
  bound, :math:`1.647 \times \sqrt{2} \times 2^{15} \approx 76{,}300`, would fit
  18 bits. The package keeps the 20 bits of the absolute-sum bound.
- Phase, frequency and rate are modulo one turn, where wrapping is the intended
  arithmetic. The table address takes the top 8 bits of the phase.
- The estimate needs 15 bits. It is kept at 16 so that four components fill one
  64-bit beat.
- threshold_product, margin and best_margin are declared PRODUCT_W =
  ENERGY_W + KEPT_W = 24 bits, one more than T K needs. The replace test
  takes the sign of M - T K - best_margin - 1 from one carry-save stage and
  one addition in COMPARE_W = PRODUCT_W + 2 = 26 bits, with both subtracted
  operands inverted and the remaining one in the low bit of the carries.
  The partial sums wrap modulo :math:`2^{26}`, and the sign is exact by
  Section 3.2 Overflow of the thesis, because even with the operands at
  their declared widths (below :math:`2^{23}`, :math:`2^{24}` and
  :math:`2^{24}`) the value lies between :math:`-2^{25}` and :math:`2^{23}`.
- The lane metric bound is :math:`2^{30} - 229{,}376` and fits 30 bits.

Truncation noise at the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two truncations reach the estimate: the derotator's :math:`\ggg 6` on each
component of each sample, and the estimate's final :math:`\ggg 5`. The table
values and the 8-bit table address are coefficients of the derotator and take
no part in the noise bound. The frequency pass is exact up to the lag-one sum,
and its truncations only move :math:`f_c`, a parameter of the lanes.

A floor error lies in :math:`[-63/64, 0]` for the derotator and in
:math:`[-31/32, 0]` of an estimate LSB for the final shift. Each correlation
component sums 256 derotated samples, each through two ±1 coefficients, and the
absolute sum of the response is 512. Equation 4.62 then gives, in correlation
units,

.. math::

   \lvert o \rvert \le \tfrac{63}{64} \times 512 + 31 = 535

The estimate's LSB, in the sense of the least-squares scale, is
:math:`2^9` correlation units, 16 LSBs of the 16-bit word, and the four low bits
are guard bits. In this plain form the bound is 535/512 = 1.045 LSB, which
misses the one-LSB goal by 4.5%.

The bound tightens because all floor errors have the same sign. Terms whose
coefficient is +1 move the sum down and terms whose coefficient is -1 move it
up, so the derotator's contribution is at most :math:`\tfrac{63}{64}
\max(n_+, n_-)`, where :math:`n_\pm` counts the coefficients of each sign over
the 256 samples. In P and Q at most 36 of the 64 coefficients of any component
have one sign. Then :math:`\max(n_+, n_-) = 288` and

.. math::

   \lvert o \rvert \le \tfrac{63}{64} \times 288 + 31 = 314.5

which is 0.61 LSB of the estimate, or 9.8 LSBs of the 16-bit word. The detector
path is compared in integers on the truncated values. The energy's
:math:`\gg 9` sets the threshold's units and adds no decision error.

Latency
-------

A sample accepted at edge t is loaded into the m_axis output register at edge
t + L with L = LATENCY = 2,056, in both modes. Edges are counted on the core
clock, and a clock stop adds no cycle to the count. The latency is the delay
span D = 2,047 and nine register stages, split as the package sets them:

=================================== ===================== =======
stage                               parameter             cycles
=================================== ===================== =======
input stages                        DELAY_INPUT_STAGES    3
write register, macro input         (fixed)               2
delay span                          DELAY_SPAN            2,047
read data register and bank select  DELAY_READ_STAGES     2
delay line output register          DELAY_OUTPUT_STAGES   1
east output register                EAST_OUTPUT_STAGES    1
total                               LATENCY               2,056
=================================== ===================== =======

DELAY_INPUT_STAGES is derived from the others, so the total holds when a stage
moves. The split cannot be seen at the ports, and the valid bits follow the
same stages. A span longer than 2,047 would put the read and the write on one
address in one cycle.

Acquisition timeline
--------------------

The search must deliver its result before the tagged sample reaches the east
port. For a peak at n0 the detect pulse comes at n0 + DETECT_OFFSET, and the
tagged sample n0 + 1 leaves at edge n0 + LATENCY + 1 = n0 + 2,057.

The figures below were measured on the RTL in the bench's workload case
(``+test=workload``) by a probe bound into ``shaula_acq``
(tests/write_copies/timeline_probe.sv, run by ``run_write_copies.py
--timeline``). The probe counts core clock edges from n0, the accept edge of
the preamble's last sample, which is the case line before each tagged sample,
and gives each signal at the edge that loads it. The case has four frames, the
first detected in acquisition and the others in lock, and all four give the
same figures. At LANES = 3 they are:

===================================== ===================== ======================
event                                 edge                  signal
===================================== ===================== ======================
detection                             n0 + 263              ``detect``
search start and capture freeze       n0 + 263              ``accept``
hypothesis passes start               n0 + 583, 872, 1,161, ``u_search.pass_start``
                                      1,450
capture release                       n0 + 1,716            ``capture_release``
result ready                          n0 + 1,738            ``result_valid``
tag on m_axis                         n0 + 2,057            ``m_axis_tuser[16]``
estimate beats                        n0 + 2,057 to 2,059   ``est_valid``
===================================== ===================== ======================

The result is ready 319 cycles before the tagged sample leaves. The steps
between the events are:

============================================== ==================================
step                                           cycles
============================================== ==================================
live path and peak hold (DETECT_OFFSET)        263
frequency pass, CORDIC and the first pass's    317 + LANES
start values
one hypothesis pass, from start to start       286 + LANES (256 reads, the lane
                                               pipeline and the selection over
                                               the lanes)
last pass, from its start to the result        285 + LANES
============================================== ==================================

The result is therefore ready at

.. math::

   n_0 + \mathrm{DETECT\_OFFSET} + (317 + L) + (\mathrm{PASSES} - 1)(286 + L) + (285 + L)

with L = LANES, which is n0 + 263 + 320 + 3 x 289 + 288 = n0 + 1,738 at
LANES = 3. The margin to the tag's edge is LATENCY + 1 less that figure,
2,057 - 1,738 = 319 cycles. A stage added on the live path raises
DETECT_OFFSET and a stage in a lane, the estimators or the search datapath
lengthens a step, and each takes one cycle of this margin without moving the
tag.

The other lane counts were measured in the same way, with LANES changed in a
copy of the RTL (``--lanes``), and agree with the sum above:

======= ======== =========================== ===========================
LANES   PASSES   result ready, from n0       margin to n0 + 2,057
======= ======== =========================== ===========================
3       4        1,738                       319
4       3        1,453                       604
5       3        1,457                       600
6       2        1,169                       888
======= ======== =========================== ===========================

The capture sets no tighter bound. It is released at n0 + 1,716 and has been
written over in full 1,024 cycles later. After an accepted detection the
flywheel is LOCKED, and the next accepted detection comes at least
4,096 - 255 = 3,841 samples later (F - W at its smallest), long after the
capture has refilled.

A stop of clk_acq pauses the search and the stream alike and does not change
these figures.

Resets
------

Core reset
~~~~~~~~~~

rst_n is synchronized in clk_acq and acts through a synchronous reset. A core
reset alone leaves clk_acq running and has these effects:

- the delay line is emptied (valid bits cleared), so m_axis_tvalid and
  est_valid stay low until new samples have passed the full latency
- the flywheel returns to ACQUIRE with frame count 0
- the configuration returns to the reset values and an open packet is discarded
- a search in progress is aborted and the capture is released
- the peak detector drops its candidate, takes none whose windows reach back
  before the reset and detects no preamble that ends before t0 + 510

rst_n must be low for at least 4 clk_acq cycles while clk_acq runs. Time while
clk_acq is stopped does not count, because the synchronizer runs on clk_acq. The
edges at both ends of the pulse may resolve either way. Four cycles give the
synchronizer at least 3 clean low samples and the core at least 2 reset edges,
where 1 is enough for a synchronous reset.

After rst_n falls, the reset takes effect at the third clk_acq rising edge, or
the fourth if rst_n fell within the setup window of the first. Samples accepted
before that edge are discarded with the rest of the delay line. After rst_n
rises, the first edge that accepts a transfer is the third clk_acq rising edge,
or the fourth if rst_n rose within the setup window of the first. All edges
from the fourth on accept.

Mux reset
~~~~~~~~~

clk_rst_n acts on the mux only through its request synchronizers, one in each
pin clock domain, and never directly on a gate latch. While it is low both
sides are requested closed. The open side closes through the normal
handshake, with stop_warning, and clk_acq stops. The core keeps its state.
After release the side that rate_low selects opens through the normal
handshake, within 11 clk_lr cycles of the release. Both pin clocks must run
while clk_rst_n is low.

clk_rst_n must be low for at least 5 clk_lr cycles (125 ns). That covers one
cycle to the first sample, two for the synchronizer, one more to see the reset
on two edges, and half a cycle for the latch to pass the closed enable. A side
that has seen the reset on two edges clears its control flops, and the
low-rate side then waits 5 edges before it requests again, so that a stale
acknowledge has arrived. Shorter pulses are safe but need not stop clk_acq.

After a mux reset the first accepting edge is the first clk_acq rising edge
after the restart. The core sees clock_resumed at that edge and discards an
open configuration packet.

Both resets
~~~~~~~~~~~

The resets are independent, but a core reset needs clk_acq. When both are low,
the core reset takes effect only once clk_acq runs again, and rst_n must stay
low for 4 clk_acq cycles after the restart. At power-up both are asserted,
clk_rst_n is released first, and rst_n is held low for at least 4 clk_acq
cycles after clk_acq starts. Outputs are undefined until the first core reset
has taken effect. In test mode core_rst_n follows rst_n without the
synchronizer.

Clock switching and stops
-------------------------

The low-rate side runs the switch. It alone samples rate_low, through its
synchronizer, and it drives one request, hr_request, to the high-rate side,
which answers with hr_acknowledge. Both cross through two-flop synchronizers,
and each crossing path is bounded to one high-rate period by set_max_delay. A new rate is
taken only in reset or once the last switch has finished (the high-rate side
open and acknowledged, or the low-rate side open).

A switch to clk_lr runs as follows:

1. The low-rate side takes rate_low = 1 and drops hr_request.
2. The high-rate side sees the request fall, raises its warning for one
   clk_acq cycle and then clears its enable. Its gate latches pass the cleared
   enable while clk_hr is low, so the last high phase is whole. hr_acknowledge
   falls with the warning.
3. The low-rate side sees the acknowledge fall and sets its enable. Its
   latches pass it while clk_lr is low, so the first high phase is whole.

A switch to clk_hr runs the other way:

1. The low-rate side takes rate_low = 0, raises its warning for one clk_acq
   cycle and clears its enable at E_last.
2. One clk_lr edge after its gate has shut, it raises hr_request.
3. The high-rate side sees the request and sets its enable, and its latches
   pass it while clk_hr is low. hr_acknowledge rises, and once the low-rate
   side has it, rate_low is sampled again.

No side opens while the other may still pass pulses: the low-rate side opens
only on an acknowledge that has fallen, and the high-rate side only on a
request that the low-rate side raised after its own gate had shut.

clk_acq therefore does not pulse shorter than the faster clock's half period
(6.0 ns). A switch settles within 7 clk_lr cycles of the rate_low pin, against
a limit of 8. The worst case is a switch to clk_lr. The first synchronizer
stage samples the pin up to one clk_lr cycle after it changes, and the request
falls two edges later. The high-rate side drops its acknowledge within 3 of
its own cycles (36 ns, less than two clk_lr cycles), so the acknowledge
synchronizer has it by the third clk_lr edge after the request fell. Each gate
latch takes the opening decision in the low phase before the enable flop sets,
so the first full clk_lr pulse comes at the next edge. The latch inputs of a
side are:

============== ================================================================
latch          input
============== ================================================================
clk_acq gate   enable, or the opening decision (high-rate side: unless it warned at the last edge)
core gate      the clk_acq gate's input and not the side's own warning
============== ================================================================

A raised warning always ends in the stop at the next edge of its side: the
warning state has no way out but clearing the enable, whatever the reset or
the request does meanwhile. The acknowledge falls
with the stop warning, a high-rate cycle and a half before the closing gate
has shut. This is safe because the opening gate cannot open sooner than a
low-rate cycle and a half after it.

================ ================================== ==========================
switch           worst settle from the rate_low pin worst settle from the take
================ ================================== ==========================
clk_hr to clk_lr 7.02 clk_lr cycles (175.5 ns)      4.45 clk_lr cycles
clk_lr to clk_hr 6.41 clk_lr cycles (160.1 ns)      3.45 clk_lr cycles
================ ================================== ==========================

The figures are the worst of seeds 1 to 12 of tests/clock_mux/run_switches.py
(200 switches each) on the RTL with the kit's cell models. A change of
rate_low that lasts 8 clk_lr cycles (200 ns) is always taken.
A shorter change may be taken or missed, and once taken the switch always
completes. A reversal that arrives during a switch is taken as a second switch
after the first one ends.

After the last change of rate_low, whatever pulses and reversals came before
it, clk_acq runs on the clock that rate_low selects within 12 clk_lr cycles
(300 ns) at both grades. Let e1 be the first clk_lr edge at which the first
synchronizer stage samples the final value, at most one clk_lr cycle after the
change. A value sampled at an edge can be taken two edges later, and only once
the last switch has finished. The latest switch away from the final value is
therefore taken at e1 + 1, from a pulse that the first stage sampled at
e1 - 1 and that ended just after that edge, with the mux resting on the final
side. That switch completes, and the final value is taken when it has
finished. Each change of hr_request is answered by hr_acknowledge 2 to 3 clk_hr
cycles later (24 to 36 ns at 12.0 ns, 20 to 30 ns at 10.0 ns), less than two
clk_lr cycles, so the acknowledge synchronizer samples it at the first or
second clk_lr edge after the edge that changed hr_request. The worst case ends
on clk_lr:

======================================================= =====================
event, final value 1 (clk_lr)                           clk_lr edge, at latest
======================================================= =====================
final value sampled by the first stage                  e1
pulse's value taken, warning of the low-rate side       e1 + 1
E_last on clk_lr                                        e1 + 2
hr_request raised                                       e1 + 3
raised acknowledge out of its synchronizer              e1 + 6
final value taken, hr_request falls                     e1 + 7
fallen acknowledge out of its synchronizer              e1 + 10
first clk_lr pulse of clk_acq                           e1 + 11
======================================================= =====================

The last edge is at most 12 clk_lr cycles after the change. In between,
clk_acq runs on clk_hr from the edge that raises hr_acknowledge to the E_last
that follows its fall. When the final value selects clk_hr, the switch to
clk_lr gives its first pulse at e1 + 5, the final value is taken at e1 + 6,
hr_request is raised at e1 + 8, and the first clk_hr pulse comes at most 3
clk_hr cycles after that. This is 9 clk_lr cycles and 3 clk_hr cycles after
the change, 261 ns (10.44 clk_lr cycles) at 12.0 ns and 255 ns (10.2) at
10.0 ns. The bound is counted from the change at the synchronizer's input to
the pin edge that gives the first pulse, and the rate_low input path and the
mux's own delay come on top. The rate-switch testbench does not time this
bound, because it checks the selection no sooner than 28 clk_lr cycles after
the last change.

When clk_rst_n is asserted during a switch, whether the opening side opens
before it closes again is free. In both cases each stop is preceded by
stop_warning and no pulse is shorter than the half period.

The last clk_acq edge before a stop is called E_last, and stop_warning is high
at that edge only. clk_core has no pulse at E_last, the output valids load 0
at E_last and stay low while clk_acq is stopped, and the data outputs hold
their value. At the first edge after the restart the core resumes where it
paused and presents the beat it held, so no accepted sample is lost or shown
twice to a neighbour that runs on its own copy of the pin clock. Samples and
configuration beats presented at E_last or while clk_acq is stopped are not
accepted.

tests/clock_mux/run_switches.py pairs every clk_acq pulse with a clk_core
pulse. Over seeds 1 to 12 of 200 switches each, clk_core had no pulse at the
E_last of every stop, whether from a rate switch or from clk_rst_n, and lost
or added no other pulse. Its narrowest pulses equal those of clk_acq in every
run:

=============================== ======== ========= ========= =====================
run                             switches clk_rst_n held back narrowest high, low
=============================== ======== ========= ========= =====================
RTL, mux flops unknown at start 2,402    562       2,964     6.001 ns, 6.002 ns
RTL, mux flops random at start  2,402    571       2,973     6.001 ns, 6.002 ns
synthesized netlist             2,401    564       2,965     6.001 ns, 6.002 ns
=============================== ======== ========= ========= =====================

The netlist run takes the mux cells and the logic between them and the pins
from the synthesized netlist and simulates them with the kit's cell models.

Configuration fields
--------------------

Each consumer keeps a working copy of its fields and loads it from the
decoder at its boundary:

================================================ ====================== =========================================================
fields                                           consumer               boundary
================================================ ====================== =========================================================
rate_base, rate_step                             search_control         capture freeze (search start)
frame_length, window, miss_limit                 flywheel               accepted detection or coast decision
detect_threshold, fade_threshold, min_kept       peak_detector          every cycle in which it holds no candidate
================================================ ====================== =========================================================

A packet does not change a search, a flywheel interval or a held candidate that
is already under way. All fields of one packet change together, and a consumer
sees either all of them or none. The register map, reset values, clamps and the
timing of a packet against a boundary are given in the interface
specification.

Floorplan
---------

Outline
~~~~~~~

The outline was set at the first placement from the cell area plus the macro
area at 45% utilization, with the long side west to east at 1.5:1, and frozen
with the RTL: die 2,834.98 x 1,898.56 um (5,382,379 um², against the locked
goal of 5,382,400), core 2,814.74 x 1,876.80 um. The floorplan takes these as
fixed figures, and scripts/check_floorplan.py holds them. The sizing below is
the plan's, on its estimate of the cell area. Each macro is
683.1 x 416.54 um, 284,538 um², the six take 1.707 mm², and the cells are
about 0.46 mm².

.. math::

   A = \frac{0.46 + 1.707}{0.45}\ \mathrm{mm}^2 \approx 4.82\ \mathrm{mm}^2,
   \qquad W = \sqrt{1.5 A} \approx 2{,}690\ \mu\mathrm{m},
   \qquad H = W / 1.5 \approx 1{,}795\ \mu\mathrm{m}

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macros stand in two rows of three. The control pins and seven write
address bits of each macro are met3 pins on its west edge, the read chip select
and five read address bits are met3 pins on its east edge, and the read address
reaches three edges. A vertical channel of 60 um is therefore kept on both
sides of each macro, including east of the east-most pair, to keep those pins
reachable. Each row spans 3 x 683.1 + 4 x 60 = 2,289 um of the core's
2,814.74 um, which leaves a west zone of 525.6 um.

The north row is mirrored (FS) and the south row is not (N). In N orientation
the macro's read data pins are on its north edge and its write data pins on its
south edge. All read ports then face the central channel and all write ports
face an edge channel. Vertically, the two rows take 833 um of the 1,876.80 um.
The rest is split 0.15, 0.70 and 0.15, and each row's top edge is then moved
down to 0.8 um above a multiple of 6.9 um, the offset at which the macros' pins
routed clean. The south edge channel is 153.0 um high, the central channel
728.9 um and the north edge channel 161.9 um.

================= ====== ======= ============ ================= =================
instance          row    column  orientation  lower-left x (um) lower-left y (um)
================= ====== ======= ============ ================= =================
u_capture.u_bank0 north  1       FS           595.70            1,309.26
u_delay.u_bank0   north  2       FS           1,338.60          1,309.26
u_delay.u_bank1   north  3       FS           2,081.96          1,309.26
u_capture.u_bank1 south  1       N            595.70            163.86
u_delay.u_bank2   south  2       N            1,338.60          163.86
u_delay.u_bank3   south  3       N            2,081.96          163.86
================= ====== ======= ============ ================= =================

These positions are those of the floorplan script, as read from the sixth
pass's placed database.

Zones
~~~~~

- The west zone holds the input registers, the configuration decoder, the
  correlator, the combiner, the peak detector, the reset synchronizer, and the
  rate and scan muxes with the core clock stages.
- The central channel holds the search lanes and search control beside the
  capture banks, and the delay line's valid bits, the flywheel and the east
  output in its east end.
- The edge channels hold the write pipelines to the banks and nothing else.
  Soft placement blockages cover them east of the west zone.
- The 60 um channels between macros carry soft placement blockages to keep
  them free for routing and for buffers.

Write pipelines
~~~~~~~~~~~~~~~

Each bank has its own write registers: 32 data bits, nine address bits and
the write enable, 42 flops a bank and 252 in all. Each copy takes the D input
of the single register that it replaces, on the same clk_core edge, so the
delay line's latency and the capture buffer's addressing are unchanged. The
capture banks' address copies take the write pointer's D (after its reset and
freeze terms), so each always equals the pointer, and their enable copies are
cleared by rst_n with it. The delay banks' enable copies follow the last input
valid bit, which rst_n clears, so no delay bank is written from the second
reset cycle on. Synthesis keeps the copies apart (a keep attribute on each
register), since they share their inputs. web0 is tied low and wmask0 high on
every bank.

The registers are placed before global placement and held there while it runs.
The data registers and the two low address bits stand under their pins in the
bank's edge channel, four to six rows from the macro. The other seven address
bits and the enable stand in the channel's corner west of the macro, with the
chip-select gate that combines the enable with test_mode. Their pins lie 40 to
185 um up the macro's west edge, and each net runs straight up the side
channel to its pin.

The nets into the pipelines come from the west zone and the central channel.
After global placement every net with a load in an edge channel and its driver
elsewhere is given repeaters at its turns (buf_8): one at the west zone's east
edge level with the driver, and one on the same edge level with each channel
that it serves, which drives that channel's loads. A net into a pin on a side
edge of a macro that its driver could reach only across the macro gets a
repeater at the mouth of that side channel. Every segment then runs straight or
within free space, so the placement estimate that repair buffers on is the
route.

The read port's pins on the far edge (addr1[7:8]) and on the east edge's far
half (addr1[2:6]) are reached down the side channel east of the macro, with a
repeater at the channel's mouth and one beyond the far corner. Through the west
zone and the edge channel these nets would be up to 5 mm long, against about
1.2 mm down the side channel.

The copies share every clk_core edge with their macro, and the mux never
shortens a pulse, so a stop or a rate switch in the middle of a burst writes
each word exactly once, as with one shared register. Hold at the port-0 pins,
a few tens of microns from their registers, is repaired at ff by the flow like
every other endpoint. test_mode must change only while rst_n is asserted. The
functional edges after scan exit, until the core reset takes effect, can write
scan data into the banks (ten words in the scan-exit run on release 1.0's
final netlist), and the valid bits, which the core reset clears, keep it from
the output.

The scan chains are stitched in three bands, the south edge channel from west
to east, the middle from east to west and the north edge channel from west to
east, so that a link never runs round a macro. A band hands over to the next
through the free strip east of the macros or through the west zone.

Pins
~~~~

====== ======================================= ==========================================
edge   pins                                    placement
====== ======================================= ==========================================
west   clk_hr, clk_lr, rate_low, s_axis_*      within the central channel's height, met3
east   m_axis_*, est_valid, est_data           within the central channel's height, met3
south  rst_n, clk_rst_n, test_mode, scan_en,   within the west zone, met2, scan_clk
       scan_clk, scan_in, scan_out             nearest the muxes
====== ======================================= ==========================================

The east edge carries 122 pins over about 480 um, a pitch of about 3.9 um.

Power grid
~~~~~~~~~~

The grid is the library's met1 rails with met4 and met5 straps, and a macro
grid joins each macro's met4 supply pins to met5. Signals route on met1 to
met4, and met5 carries power only. The block's supply pins are its met5
straps. The static IR drop must stay within 3% per rail, with 6 mW per macro at
83.33 MHz.

Scan
~~~~

Scan is inserted in the flow with eight chains of balanced length, stitched by
placement. The rate mux synchronizers stay out of the chains. In test mode
all macro chip selects are held inactive, and clk_core is scan_clk without a
gate. Both clock gates pass scan_clk through their test enables, so every
register of the chains is clocked in shift and in capture (Power).

Clocking
--------

Clock structure
~~~~~~~~~~~~~~~

clk_acq is created at ``u_rate_mux.u_acq_merge.u_cell/Y`` and the core clock
at ``u_rate_mux.u_core_merge.u_cell/Y``. Their source is clk_hr, clk_lr or
scan_clk depending on the mode, and the two rate versions are physically
exclusive. Each rate pin drives its two gate NAND3s directly, so that a pin
reaches either merge output through two gate stages. Its two gate latches hang
from a clkbuf_2 beside the pin, because a register fed by a clock pin with no
tree cell between fails the sign-off tree check. That buffer shuts the latches
0.1 to 0.2 ns after the NAND3s see the rising edge, and the latch inputs change
only after the synchronizer flops' own clock and clock-to-output delay, which
the latch hold check covers. The mux synchronizers run on the pin clocks. The
placer puts them with the core logic about 450 um east of the pins, so each
pin also drives an inverter beside it, which feeds a leaf inverter among the
synchronizer flops. Those flops therefore clock two inverter delays after the
latches close.

The muxes stand beside the west clock pins, and clk_core leaves them for all
core sinks without a further gate, except the two clock gates of the Power
section in front of their own sinks. The tree is built from inverters by the
flow's own clock stage:

- The core clock pins are split by clock first: the pins on clk_core itself,
  and the registers behind each clock gate (Power). The clk_core pins are
  sorted west to east and cut into eight columns of equal count. Each gate's
  registers get their own columns, as many as their share of all pins gives
  out of sixteen (eight for clk_live, four for clk_search), because the
  columns are cut by position and a column of mixed pins could not be gated.
  With only clk_core, the tree keeps release 1.1's sixteen columns.
- Each column has a tree of four inverter levels (fanout 2, 4 and 4, then
  leaves of about 27 pins). The top two levels cut a group on its longer side
  where both parts carry the same estimated load (pin capacitance and the wire
  of their outline), and the leaf level cuts at the median. A leaf wider than
  250 um (x plus y), or a group of leaves wider than 800 um, is cut again at
  its widest gap, which happens where its pins lie on both sides of an SRAM.
  Each inverter (clkinv_2 to clkinv_16) is sized from its load and an
  estimate of its wire.
- The channel between the south macros and the core's south edge holds 1,114
  clock pins. In each column that has pins there, they form a branch of their
  own at the first split, which starts on a clkinv_8 and has the same four
  levels as every other branch, so that only the column
  root's net goes round a macro, and the root stands among the other
  branches. A tree net whose pins lie in both edge channels is split by
  channel in the tree stage: a copy of its driver beside it takes the south
  pins. Tree cells stand at least 10 um from every macro, outside the
  gcells that a macro blocks on met3 and met4.
- A spine of two clkinv_16 on the clock pins' track carries the clock east.
  Its second stage stands near the middle of the die beside a second
  clkinv_16. The first drives the columns from 1,050 um to 2,050 um, the
  second the three east columns.
- The west columns hang from a branch of their own: a clkinv_4 beside the
  merge, which loads it with about a quarter of a clkinv_16's input, and a
  clkinv_16 that carries the branch along the first segment, in phase with
  clk_core. Each of those columns then takes a clkbuf_2 and a clkbuf_16 in
  place of the spine stages that it skips, so every path has the same number
  of inversions.
- A gate must see clk_core in phase, so that its latch is open while clk_core
  is low, and it must not add a stage to a path that is already the latest.
  A gated column in the west therefore takes its gate (sdlclkp_4) in place of
  the clkbuf_2, and its whole column is stopped. The search registers lie
  east of that branch, where a column has no buffer on its path, so each
  clk_search column has two inverter levels (fanout 4 and 16) and then leaf
  gates in place of the last two inverters, each a copy of u_search_gate on
  the same enable and test enable (sdlclkp_2 up to 0.04 pF of load, else
  sdlclkp_4). The tree stage fails on a gate behind an odd number of
  inverters. On the first gated run, the column gates stood in place of the
  buffer of a pad that inverted after it, and so saw clk_core in antiphase.
- The repair stage then reads every register's clock arrival at ss on
  placement parasitics and resizes, one at a time, the stage that holds the
  earliest or the latest pin (a west padding buffer or column gate, an east
  column root, a channel branch head or the ungated chain's delay cell)
  wherever that narrows the spread, with at most 0.40 ns of slew at its
  output.
- The five ungated clk_acq pins get chains of equal length from the clk_acq
  merge behind one delay cell (clkdlybuf4s25_2), a clkbuf_2 and a clkbuf_8.
  A group nearer the mux than the farthest by 1.6 mm or more takes a clkbuf_2
  more for each 1.6 mm.
- Tree nets take the default routing rule on met3 and met4. A double-width,
  double-spacing rule was tried on the third pass and broke the antenna
  repair's incremental route (GRT-0183), the ECO's connectivity check
  (DRT-0206) and the minimum area of short wide pieces on met3 and met4.

The latest core clock pin's path from clk_hr at ss on the placed database
(4_1_tree.odb of the fourth pass, commit e6ff768, placement parasitics, no
derate) ends on an SRAM clock pin in a column on the spine's last stage:

============================================ ========= ======== ========
stage                                        load, pF  slew, ns ns at ss
============================================ ========= ======== ========
pin, gate NAND3 and merge NAND3              0.053     0.344    0.515
spine, first clkinv_16                       0.372     0.393    0.408
spine, last stage (four column roots)        0.377     0.394    0.518
column root                                  0.349     0.373    0.457
column level 2                               0.363     0.377    0.459
column level 3                               0.216     0.258    0.359
leaf and its wire                            0.028     0.119    0.211
total                                                           2.927
============================================ ========= ======== ========

With the 5% late derate on cell and net delays, scripts/clock_insertion.tcl
reads 3.074 ns in hr and 3.113 ns in lr at ss on the same database, and a skew of 0.460 ns. The
column levels and the spine drive 0.2 to 0.4 pF each, so the budget's rule of
about five times a clkinv_16's input (0.19 pF) and 0.15 ns of slew holds only
at the leaves and pads. The highest slew at a tree pin is 0.45 ns at ss, at
the three east column roots. runs/clock_tree_closure.rst gives the shapes
tried.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion from either rate pin through both muxes must be at most 3.5 ns at
each corner and mode, and the skew over all register and macro clock pins at
most 0.6 ns. Insertion is read with the 5% late derate, and skew is the
spread of the same arrivals with the derates set to one. The plan's budget at
ss was:

===================================== =============
stage                                 ns at ss
===================================== =============
pin buffer                            0.35
four NAND stages of the two muxes     0.80
met3 trunk, about 2.3 mm              0.74
two leaf levels                       0.75
total                                 2.64
total with the 5% late derate         2.77
===================================== =============

The plan's pin buffer and four NAND stages are gone from the built mux, and
the tree takes six inverter stages after it, because each stage drives 0.1 to
0.5 pF of wire on the 2.8 mm die. On the released layout, with wires extracted
by the kit's rules at each corner's end, scripts/clock_insertion.tcl measured:

======  ==============  ==========  ========  ==========================================
mode    corner          insertion   skew      run
======  ==============  ==========  ========  ==========================================
hr      ss_100C_1v60    3.212 ns    0.540 ns  release 1.4's recorded run (attempt 3,
                                              commit cb53b4e), final database
hr      tt_025C_1v80    1.793 ns    0.312 ns  the same
hr      ff_n40C_1v95    1.194 ns    0.198 ns  the same
lr      ss_100C_1v60    3.291 ns    0.562 ns  the same
lr      tt_025C_1v80    1.837 ns    0.324 ns  the same
lr      ff_n40C_1v95    1.222 ns    0.207 ns  the same
======  ==============  ==========  ========  ==========================================

Both limits are met in every mode and corner. At ss the latest pins hang from
the gated search column below clock_core_1044, and the earliest is the
register clock_resumed on the free branch, as scripts/spine_report.tcl reads
the same layout's hand-off SPEF (2.572 to 3.134 ns in lr without derate).
The tree's trim balances the columns on placement parasitics, so the routed
skew stage moves the earliest column's root one drive step down where the
spread at ss is over 0.56 ns (clock_core_499 on this layout).
runs/clock_tree.rst, runs/clock_tree_leaves.rst, runs/clock_tree_closure.rst,
runs/release_1_3.rst and runs/release_1_4.rst give the shapes tried and the
causes.

Pulse width
~~~~~~~~~~~

Every high and low phase of clk_acq and clk_core must last at least half the
period of clk_hr: 6.0 ns in the 83.33 MHz grade and 5.0 ns in the 100 MHz
grade. The limit applies once clk_rst_n has been low for
its minimum length (Mux reset) with both pin clocks running, and it holds from
then on through rate switches, mux resets and scan visits. Before that the mux
flops and gate latches keep their power-up levels. Both enables can be 1, and
clk_acq and clk_core then carry both pin clocks at once, with phases of any
width. The minimum reset shuts both sides from any state, because each side
clears its enable once it has seen the reset on two edges and its latches pass
the cleared enable in the next low phase. Both rate gates are therefore shut
and both clocks are low when the limit starts.

The mux flops are outside the scan chains and keep running on the pin clocks
in test mode. test_mode changes only while clk_rst_n holds both rate gates
shut and scan_clk is low (Modes and constraints), so the scan_clk pulses at the
entry and at the exit are whole, and the limit needs no new start after a scan
visit. The core holds scan data after the exit, which concerns its outputs
(Both resets) and not its clocks.

A pin clock of exactly the grade's period at 50% leaves no room for any
difference between the rise and fall delays through the gate and merge NAND3s.
The difference is a fixed number of picoseconds, so it misses 5.0 ns at
exactly 10.000 ns by as much as 6.0 ns at exactly 12.000 ns. Both
exact-period runs miss the limit and are listed in signoff/pending
(pulse_width_exact_12ns, pulse_width_exact_10ns). With ``--hr-period 10.0``
the testbench takes the 100 MHz grade's period and limit. The tree stage
prints that difference for each clock at ss and ff from the Liberty arcs
on placement parasitics (the ``mux duty`` lines of its log). The rate-switch
testbench runs the pin clocks at exactly the grade's period and 25.000 ns with
``--exact-periods``, keeping the seed's phases and switch times, and otherwise
at the seed's periods (12.033 and 10.033 ns for seed 1). On the released
layout's routed netlist with its hand-off SDF, 200 switches of seed 1 give
these narrowest phases, each a high phase:

==================== ======================= ======================= ===============================
clk_hr               ss (clk_acq, clk_core)  ff (clk_acq, clk_core)  run
==================== ======================= ======================= ===============================
exactly 12.000 ns    5.992, 5.997 ns,        5.989, 5.985 ns,        release 1.4's recorded run
                     missed                  missed                  (attempt 3, commit cb53b4e)
exactly 10.000 ns    4.992, 4.997 ns,        4.989, 4.985 ns,        the same
                     missed                  missed
12.033 ns            6.008, 6.013 ns         6.005, 6.001 ns         the same
10.033 ns            5.008, 5.013 ns         5.005, 5.001 ns         the same
==================== ======================= ======================= ===============================

At the exact period the limit is missed by up to 15 ps (clk_core at ff), and
at the seed's periods it is met with 1 ps to spare. At ss a NAND3's fall lags
its rise, more so with a heavier load and less so with a slower input edge. At
ff its rise lags, and a heavier load and a slower input edge both add to that
lag. The merge stage drives the tree from the gate's slower edge, so where its load
balances the gate stage at ss, its rise lags by more than the gate's at ff
(clk_core: 3.8 ps in the gate, 17.0 ps in the merge). With nand3_1, nand3_2
and nand3_4 in the four stages on the clk_hr paths, the present sizes are the
best on the fifth pass's wires, and none of them keeps clk_core within 13 ps
at both corners.

Modes and constraints
~~~~~~~~~~~~~~~~~~~~~

Case analysis does not pass the synchronizers and latches, so holding rate_low
would leave the mux live. Each rate mode therefore holds both gate outputs of
the idle side (its clk_acq gate and its core gate) at 1, their idle value,
which makes the mux static and puts the core on that mode's pin clock.
Cross-domain paths inside the mux are bounded to one high-rate period by
set_max_delay and never cut by clock groups. test_mode changes only while clk_rst_n holds both
rate gates shut and scan_clk is low, so its paths into the gate NAND3s carry
no clock-gating check in the flow.

======= ======================= ============================================================ ===========================================
mode    constraints             case analysis                                                what it times
======= ======================= ============================================================ ===========================================
hr      constraints/hr.sdc      ``u_gate_lr``, ``u_core_gate_lr`` Y = 1, test_mode = 0       core and ports on clk_acq from clk_hr, 12.0 or 10.0 ns, and the power workload
lr      constraints/lr.sdc      ``u_gate_hr``, ``u_core_gate_hr`` Y = 1, test_mode = 0       core and ports on clk_acq from clk_lr, 25.0 ns
shift   constraints/shift.sdc   test_mode = 1, scan_en = 1                                   scan chains on clk_acq from scan_clk, 40.0 ns
======= ======================= ============================================================ ===========================================

clk_hr and clk_lr are defined in all modes, because the mux synchronizers run
on them. Setup is checked at ss (1.60 V, 100 C), and hold at ss and ff. The
setup uncertainty is 3% of each period and the hold uncertainty 50 ps. Port
budgets are in the interface specification.

The high-rate period is written once, in constraints/grade.sdc, which every
mode's SDC sources. It reads HR_PERIOD, which each sign-off configuration sets
in its modes (12.0 in signoff/shaula_acq.toml, 10.0 in
signoff/shaula_acq_100mhz.toml) and flow/config.mk sets to 10.0 for the flow.
clk_hr, every bound of one high-rate period (rst_n, rate_low, clk_rst_n, the
mux's request, acknowledge and stop warnings) and the hr port budgets (45% and
40% of the period) follow from it. The 100 MHz grade's constraints are the
tighter in every hr setup figure and equal in hold, so the layout is closed
against them.

The flow's own SDC holds test_mode at 0 as the rate modes do, so the paths
from test_mode and from the rst_n pin's test-mode bypass to the gate enables
are not timed there. It leaves scan_en free, so that the shift paths get their
hold repair, but leaves out scan_en's setup paths, which every sign-off mode
holds by case analysis.

Power
-----

Much of the core does no useful work for most of each frame. The search
lanes, the frequency estimator and the search datapath work only from a
detection to its result, and in LOCKED the flywheel drops every detection
outside its window, so the live correlator and the combiner feed nothing
between windows. Two integrated clock gates stop their clocks in those spans.
Each is a ``clock_gate`` wrapper around ``sky130_fd_sc_hd__sdlclkp_4`` and
takes clk_core:

============== ========== ================================ ============ ===========================================
instance       clock      enable (GATE)                    test enable  registers
============== ========== ================================ ============ ===========================================
u_search_gate  clk_search busy of u_search, or core reset  test_mode    u_search.u_lane[l], u_search.u_frequency
                          (core_rst_n low)                              and the search datapath of u_search
u_live_gate    clk_live   live_enable of u_flywheel        test_mode    u_correlator, u_combiner
============== ========== ================================ ============ ===========================================

The gate's latch is open while clk_core is low. An enable that a register
raises at edge e therefore passes edge e + 1 first, and an enable that falls
at edge e still passes edge e. Below, cycle c is the time between edges c
and c + 1, and a register loaded at edge c shows its new value in cycle c.

live_enable and busy are registers on clk_core. The search gate's enable also
takes core_rst_n, which comes from the reset synchronizer on clk_acq (Core
reset) and, in test mode, straight from the rst_n pin. clk_acq and clk_core
carry the same pin edge through the mux, so in hr and lr every term of both
enables changes just after a rising edge, settles in the high phase and
reaches the latch without a glitch. The path from the synchronizer to the GATE
pin of u_search_gate is a full-period path within clk_acq, timed in hr and lr
like every other path from the synchronizer into the core. core_rst_n can also
change at E_last, which has no core pulse. The latch then takes the new value
while clk_core is held low, and the gate passes or stops R1 by it, the edge at
which the core registers first see the new core_rst_n. The term is not
registered on clk_core, because a register would delay the enable by one edge
and the first reset edge would not pass. In shift, GATE is reached from the
rst_n pin without a register. That path needs no timing, because test_mode on
SCE holds the gate open whatever GATE holds.

Search gate
~~~~~~~~~~~

busy is set by the start edge n0 + DETECT_OFFSET + 1 = n0 + 264, the edge that
takes accept, and cleared by edge n0 + LATENCY + 1 = n0 + 2,057, at which the
east output takes the result with the tag (result_taken), not at the result
(n0 + 1,738). clk_search therefore passes edges n0 + DETECT_OFFSET + 2 to
n0 + LATENCY + 1, which is LATENCY - DETECT_OFFSET = 1,793 edges for each
detected frame. A register on clk_search sees neither the start edge nor any
edge after n0 + 2,057, so search_control's state machine and every register
that it loads at the start edge stay on clk_core. busy and result_valid are among
them and fall at n0 + 2,057 on clk_core.

The edges from the result to n0 + 2,057 are margin in this design. busy and
result_valid are on clk_core, and every clk_search register holds its value
from the result (n0 + 1,738 at LANES = 3) on, so a gate that closed at the
result would change nothing that is read and would save the margin of the
Acquisition timeline, 319 of the 1,793 edges of each detected frame. The
enable is left on busy, and that saving is not taken.

============= ======================================================================================
clock         registers of search_control
============= ======================================================================================
clk_core      state, capture_read_enable, frequency_start, pass_start, busy, result_valid,
              capture_read_index, kept, frequency_pass, pass, select_hypothesis, prepare_state,
              next_rate, rate_step
clk_search    select_index, coarse_ready, capture_release, sample_valid, sample_data,
              offset_product, prepare_bit, centre_bits, prepare_lane, lane_rate, lane_frequency,
              best_metric, best_hypothesis and the eight best correlations
============= ======================================================================================

Every register of search_lane and frequency_estimator is on clk_search.
nco_table and polarization_estimator have no registers. ORFS synthesis of
release 1.2's RTL at LANES = 3 put 3,286 flops on clk_search (89 of
search_control's own stay on clk_core), 7,286 on clk_live and 3,624 on
clk_core. Release 1.3 adds sample_word (32 flops on clk_core) and centre_bits
(11 on clk_search), and the frequency estimator's magnitude register keeps
only the 21 bits that are read, whose 15 low bits synthesis had already
removed. A generic Yosys synthesis (flattened, without ABC) counts the flops
of each clock as follows:

=========== ============== ==============
clock       release 1.2    release 1.3
=========== ============== ==============
clk_core    3,423          3,455
clk_search  3,318          3,314
clk_live    7,286          7,286
=========== ============== ==============

That count keeps the 15 unread magnitude flops of release 1.2, so its
clk_search figure falls by 4 (11 - 15). Added to the ORFS figures of release
1.2, the new registers give 3,297 flops on clk_search, 7,286 on clk_live and
3,656 on clk_core, which an ORFS synthesis of release 1.3 has not yet
confirmed.

The first clk_search edge, n0 + 265, is the edge that takes frequency_start,
and every clk_search register that the search reads is loaded in the search
before it is read: the lane and estimator pipelines by their start and valid
terms, select_index, prepare_bit, offset_product and prepare_lane at that
first edge, centre_bits from centre at every edge outside the multiply steps
(centre holds still from centre_valid to the end of the search), and the best
values by the first selection. At the last clk_search
edge every valid bit and pulse of the search datapath is 0, and the pipelines
are empty. Without the gate these registers would take the same values at
every edge after it, or take data that no valid bit marks, so stopping them
changes no value that is read. The values that the east output reads after
n0 + 2,057 (beats 1 and 2 are copied at the tag, and the estimate outputs hold)
are held both ways.

The enable is also high while core_rst_n is low, so every clk_search register
with a reset takes it at the same edges as on clk_core. Without that term a
reset in mid-search would leave the lanes' valid bits set, and the next
search would take stale segments at its first edge. A register without a
reset is loaded before it is read, as above.

Live detector gate
~~~~~~~~~~~~~~~~~~

In ACQUIRE the correlator and the combiner run at every edge. In LOCKED they
run from a restart before each window until the frame's decision (the
accepted detection, or the coast decision at :math:`n_\mathit{pred} + W +
\mathrm{DETECT\_OFFSET}`), and clk_live is stopped between those spans. The flywheel's register
live_enable is

.. math::

   \mathit{live\_enable} \leftarrow \lnot\mathit{locked} \lor
   \bigl(\mathit{remaining} \le 2W + \mathrm{RESTART\_LEAD}\bigr)

with W the flywheel's latched window and RESTART_LEAD = 1,030 (derived under
Restart and blanking), and it resets to 1. While LOCKED, remaining in cycle c
is :math:`n_\mathit{pred} + W + \mathrm{DETECT\_OFFSET} - c`,
so it is 2W in the detect cycle of the window's first sample
:math:`n_\mathit{pred} - W` and 0 in the coast decision's cycle. The restart is
counted from the flywheel's own remaining count and latched window, which
change only at a decision. A packet that changes F or W therefore moves the
restart exactly as it moves the window.

The peak detector's warmup counter is held at 0 while live_enable is 0. The
detector takes no candidate while clk_live is stopped, and after a restart it
takes none until its windows are full again and treats no best as eligible
until a run's span later, exactly as after a core reset (Peak detector).

With D = DETECT_OFFSET = 263, RESTART_LEAD = 1,030 and the live path's
CORRELATOR_LATENCY + COMBINER_LATENCY + PEAK_LATENCY - 1 = 7 cycles from a
sample to its candidate test, the events of a frame in LOCKED are:

======================================= =================================================
event                                   edge or cycle
======================================= =================================================
decision (accept of n0', or coast)      cycle n0' + D = n0' + 263, or :math:`n_\mathit{pred} + W + 263`
live_enable falls                       edge n0' + D + 2 = n0' + 265, or :math:`n_\mathit{pred} + W + 265`
last clk_live edge                      the same edge
remaining = 2W + 1,030                  cycle :math:`n_\mathit{pred} - W + D - 1030 = n_\mathit{pred} - W - 767`
live_enable rises, warmup counter 0     edge :math:`n_\mathit{pred} - W - 766`
first clk_live edge                     edge :math:`n_\mathit{pred} - W - 765`, which loads
                                        sample :math:`n_\mathit{pred} - W - 766`
first candidate                         sample :math:`n_\mathit{pred} - W - 510`, tested in
                                        cycle :math:`n_\mathit{pred} - W - 503`
first eligible best                     sample :math:`n_\mathit{pred} - W - 255`
======================================= =================================================

Restart and blanking
~~~~~~~~~~~~~~~~~~~~

A preamble whose last sample is p has its run from p - 255 to p + 255 (Peak
detector). Its aligned candidates lie from p - 224, where its first repetition
is the newest window of the combiner, to p + 224, where its last repetition is
the oldest. The windows that hold only part of its first or last repetition can
be candidates too when the preamble is strong and the payload windows are
close to the detect threshold. The largest of them comes from Q against P,
where the window 9 samples off alignment holds 14% of an aligned repetition's
energy. With 20 T per repetition and payload windows of 0.86 T, p - 233 and
p + 233 are candidates.

A run that has a candidate in the window reaches :math:`n_\mathit{pred} - W`,
so it begins at :math:`n_\mathit{pred} - W - 510` or later. With
DETECT_LOOKBACK = 2 x RUN_SPAN = 510 the first candidate after the restart is
:math:`n_\mathit{pred} - W - 510`, and the gated detector tests every candidate
of every run that reaches the window. Under the operating conditions no other
preamble lies within a frame of it, so the gated and the ungated detector hold
no candidate when such a run begins, hold the same best from its first
candidate on, and confirm the same peak in the same cycle. Its peak is
eligible in the gated detector whenever it lies in the window, because
eligibility begins at :math:`n_\mathit{pred} - W - 255`.

A run that ends before the window, at :math:`n_\mathit{pred} - W - 1` or
earlier, has no candidate in the window, and so no best that the flywheel can
accept. The ungated detector detects its peak outside the window, where the
detection is dropped. The gated detector can miss the start of such a run and
confirm a lesser best of it, which is dropped in the same way, or is not
eligible. A run cut by the restart begins at :math:`n_\mathit{pred} - W - 511`
or earlier and so ends at :math:`n_\mathit{pred} - W - 1` or earlier, and the
gated detector confirms its best by the test of sample
:math:`n_\mathit{pred} - W + 254`, in cycle :math:`n_\mathit{pred} - W + 261`.

A bound resting on the peak alone would need only RUN_SPAN, because an
accepted peak lies in the window and its run begins at
:math:`n_\mathit{pred} - W - 255` or later. That bound rests on the peak being
the preamble's end.
Where the peak is 32k samples from the end (Peak detector), a run with its
peak before :math:`n_\mathit{pred} - W - 255` can still have candidates in the
window, and a gated detector that cut that run could accept one of them. The
lookback of two run spans rests on the span of a run alone.

The lead follows from the latencies. Let remaining reach 2W + X in cycle
:math:`c_r = n_\mathit{pred} - W + \mathrm{DETECT\_OFFSET} - X`. live_enable
rises at edge :math:`c_r + 1`, after which the warmup counter is 0, and the
counter reaches WARMUP = PREAMBLE_LEN - 1 + CORRELATOR_LATENCY +
COMBINER_LATENCY + PEAK_LATENCY = 263 at edge :math:`c_r + 264`. A candidate for sample n is tested in
cycle n + 7 (CORRELATOR_LATENCY + COMBINER_LATENCY + PEAK_LATENCY - 1), so
the first one is sample :math:`c_r + 257`. Because the latch takes the enable
in the low phase after edge :math:`c_r + 1`, the first clk_live edge is
:math:`c_r + 2`, and it loads sample :math:`c_r + 1` into the correlator's
window, whose newest tap reads the input register on clk_core. Candidate n
is therefore computed exactly from n = :math:`c_r + 256` on, one sample before
the warmup ends. The first candidate is :math:`c_r + 1 + \mathrm{WARMUP} - 7 =
c_r + \mathrm{PREAMBLE\_LEN} + 1`, whatever the live path's latency, which is
:math:`n_\mathit{pred} - W + \mathrm{DETECT\_OFFSET} + 257 - X`. It is
:math:`n_\mathit{pred} - W - 510` or earlier when

.. math::

   X \ge \mathrm{DETECT\_OFFSET} + 1 + \mathrm{PREAMBLE\_LEN} + \mathrm{DETECT\_LOOKBACK}
   = 263 + 1 + 256 + 510 = 1030

The package sets RESTART_LEAD to exactly this figure, so a live stage that
raises DETECT_OFFSET raises the lead with it and the blanking lead stays at
DETECT_LOOKBACK. live_enable rises RESTART_LEAD - DETECT_OFFSET - 1 + 7 = 773
cycles before the cycle in which the window's first candidate is tested, and
blanking ends exactly 510 samples before the window's first sample.

At the decision, remaining is loaded with F + W' - 1 (accept) or
F + W' - W - 1 (coast), where W' is the new window. Both exceed 2W' + 1,030
whenever F > W + W' + RESTART_LEAD + 1, which is 255 + 255 + 1,031 = 1,541 at
most, so they do for every F.
Every frame in LOCKED therefore has a stopped span, and the restart always
comes after the close of the previous frame's span. The 21-bit count
holds F + 255 - 1 = 1,048,830 at the largest F.

Detections kept
~~~~~~~~~~~~~~~

A detection accepted in LOCKED has its peak n0' between
:math:`n_\mathit{pred} - W` and :math:`n_\mathit{pred} + W`. Its run reaches the
window, so both detectors test the whole run and give the same detection in
the same cycle (Restart and blanking). The detect pulse rests on candidates
from the run's first candidate to n0' + PEAK_HOLD, the last of which is
tested in the confirming cycle n0' + DETECT_OFFSET - 1 = n0' + 262. All of
them lie between :math:`n_\mathit{pred} - W - 510`, the first candidate after
the restart, and :math:`n_\mathit{pred} + W + \mathrm{DETECT\_OFFSET} + 2 - 7 =
n_\mathit{pred} + W + 258`, the last candidate tested before the warmup counter
is cleared by the close at the coast decision. Under the operating conditions
the detector's state is therefore the same as without the gate in every cycle
in which the flywheel can accept a detection, so no detection that the
ungated design accepts is lost, and none is added. ACQUIRE begins at a core
reset or at a coast decision inside the span, and in ACQUIRE the detector runs
at every edge, so its state there is the ungated one's too. The figures do not
depend on F, which sets only the length of the stopped span:

========== ===== ===================== =================== ==========================
F          W     first and last        running edges per   stopped edges per frame,
                 candidate read        frame, coast        coast (accept at n_pred)
========== ===== ===================== =================== ==========================
4,096      0     n_pred - 510,         1,031               3,065 (3,065)
                 n_pred + 258
4,096      255   n_pred - 765,         1,541               2,555 (2,810)
                 n_pred + 513
1,048,576  0     n_pred - 510,         1,031               1,047,545 (1,047,545)
                 n_pred + 258
1,048,576  255   n_pred - 765,         1,541               1,047,035 (1,047,290)
                 n_pred + 513
========== ===== ===================== =================== ==========================

W = 0 is the smallest window that the field allows. A coasted frame runs from
edge :math:`n_\mathit{pred} - W + \mathrm{DETECT\_OFFSET} - \mathrm{RESTART\_LEAD}
+ 2 = n_\mathit{pred} - W - 765` to :math:`n_\mathit{pred} + W + \mathrm{DETECT\_OFFSET}
+ 2 = n_\mathit{pred} + W + 265`, 2W + RESTART_LEAD + 1 = 2W + 1,031 edges. After
an accept at n0' the span ends at edge n0' + 265.

A coast that reaches miss_limit returns to ACQUIRE at edge
:math:`n_\mathit{pred} + W + \mathrm{DETECT\_OFFSET} + 1 = n_\mathit{pred} + W +
264`, inside the span, so live_enable stays 1 and
the detector goes on with full windows and no new blanking. A core reset
returns the flywheel to ACQUIRE and sets live_enable, and the warmup restarts
from the reset as before. The correlator and the combiner have no reset, and
nothing reads their registers before the warmup has refilled them. A clock
stop pauses the count, the gate and the detector alike.

Threshold packets
~~~~~~~~~~~~~~~~~

The detector takes new thresholds only while it holds no candidate (Peak
detector), so a threshold packet takes effect at another edge in the gated
and the ungated detector whenever the two hold different candidates. Under the
operating conditions they do so only for a run that ends before the window,
whose start the restart cuts, or for the tail of a late preamble after the
close. The two then hold different candidates until both have confirmed
their best of that run, by cycle :math:`n_\mathit{pred} - W + 261` for a cut
run, and the thresholds and fade decisions that differ in that span are
used only by candidates whose windows hold a sample of that preamble, none of
which lies in the window. The window's positions keep only payload windows of
that frame in their place, whose energy lies below detect_threshold under the
old and the new value, so they are no candidates whatever the fade decisions.
A threshold packet therefore has the same outcome at the ports with and
without the gate, wherever it falls.

Operating conditions
~~~~~~~~~~~~~~~~~~~~

The ports show exactly what the same design with the live gate held open
shows in every cycle, provided the input keeps to the specification's
operating conditions. The conditions are one preamble in each frame, and
payload in which every 32-sample window that holds no preamble sample has a
stored energy :math:`E_s` below detect_threshold, before and after any
threshold packet. A set of kept payload windows can then never be a candidate,
whatever the fade decisions, because its metric is below
:math:`T_\mathit{det}\,K` for every K of at least 1. The condition is set on
each window because the fade decisions can differ between the two designs.
With a bound on the combined metric alone, seven payload windows at 1.1 T and
an eighth that the ungated design keeps and the gated detector fades would
give a metric of 7.7 T, below 8 T without the gate but not below 7 T with it,
and the gated design would accept a detection that the ungated one coasts. The
live gate's equality rests on these conditions. Outside them the ungated
detector can hold a candidate that the gated one never tests, because it falls
in a stopped or blanked span, either into the window (a chain of payload
candidates with growing margins) or across a threshold update (a second
preamble shortly before the restart), and the ports can then differ. The
search gate's equality rests on no condition.

Test mode
~~~~~~~~~

Both gates take test_mode on SCE. In shift (test_mode and scan_en held at 1)
and in capture (test_mode at 1, scan_en at 0) every gated register is clocked
by scan_clk through its gate's test enable, whatever busy and live_enable
hold. test_mode changes only while rst_n is asserted. After a scan exit each
gate follows the enable that scan loaded until the core reset takes effect,
which opens the search gate, sets live_enable and restarts the warmup as after
any core reset.

Saving
~~~~~~

The power that each gate saves has not been measured yet. It is to be taken
from the power breakdown by unit on the sign-off workload, beside release
1.1's figures.

Size and lane count
-------------------

LANES is the sizing parameter, with the pass count following as
PASSES = ceil(12 / LANES). Four lanes were planned and three to six are
accepted, and LANES is set to the value whose trial synthesis comes nearest
38,000 cells. The plan took a lane at about 4,500 cells. Measured, a lane is
about 12,500 cells and the block without lanes near 57,000
(runs/synthesis_lanes.rst), so every accepted count is far above the plan.
LANES is 3, with four passes. The synthesized netlist of the sixth pass has
94,699 cells by sign-off's count, 2.5 times the planned 38,000. The locked limit of 76,000 cells
is twice the estimate, and the sign-off size check allows 1.5 times that.

RTL freeze
----------

The RTL is frozen at commit bb06eab, in which the rate mux makes the core
clock and a switch settles within 8 clk_lr cycles of the rate_low pin. From
then on an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The frozen floorplan's outline, from 45% utilization of
the synthesized cell and macro area at 1.5:1, is a die of 2,834.98 x 1,898.56
um and a core of 2,814.74 x 1,876.80 um.
