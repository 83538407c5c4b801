Clock tree closure
==================

The second full pass missed the clock targets on its routed layout: insertion
4.303 ns at ss against 3.5 ns, skew 0.887 ns against 0.6 ns, and a narrowest
clk_core high pulse of 5.945 ns at ss in the netlist switch simulation against
6.0 ns. The latest pin's path on the placed tree of that pass was::

    0.066 ^ clk_hr (in)
    0.245 v clock_clk_hr_764/Y  (clkinv_8)
    0.210 ^ clock_clk_hr_gate_765/Y  (clkinv_2)
    0.112 v u_rate_mux.u_gate_hr.u_cell/Y  (nand2_4)
    0.161 ^ u_rate_mux.u_merge.u_cell/Y  (nand2_4)
    0.157 v u_rate_mux.u_core_rate.u_cell/Y  (nand3_4)
    0.354 ^ u_rate_mux.u_core_merge.u_cell/Y  (nand2_4)
    0.435 v clock_spine_0/Y  (clkinv_16, 0.325 pF)
    0.557 ^ clock_spine_1/Y  (clkinv_16, 0.503 pF)
    0.427 0.432 0.530 0.287  four column levels (0.20, 0.41, 0.42, 0.09 pF)

Two pin inverters and four NAND stages took 1.24 ns before the tree, and the
core NAND3 stood in the first NAND stage only, so its slow fall shortened the
high phase of clk_core.

Mux
---

Each pin now drives its gate latches and gate NAND3s directly, and a merge
NAND3 of both rate gates and the scan gate gives clk_acq and, from its own
latches, clk_core (specification, Rate mux and Core clock). Every rate path has
two NAND3 stages, so each edge takes one slow series pull-down and one fast
pull-up. The pin inverters and two NAND stages are gone: 0.62 ns of the old
path against 0.26 ns for the two NAND3s. tests/clock_mux on the RTL with the
kit's models, seeds 1 to 12, 24 of 24 each: narrowest pulses 6.001 ns high and
6.002 ns low, settle at most 7.02 clk_lr cycles from the pin.

Tree attempts
-------------

All on one placement of the new mux (commit ad4715f with the SRAM pin
buffers), measured by scripts/clock_insertion.tcl at ss_100C_1v60 in hr with
placement parasitics (flow/cts.tcl as committed, with the settings named).

=========================================================  =========  =====
tree                                                       insertion  skew
=========================================================  =========  =====
old mux, old tree (second pass placement)                  4.186      0.689
new mux, old tree                                          3.473      0.674
spine of four stages every 640 um                          4.036      1.124
one tree from the sinks' centroid, trunk every 550 um,     3.971      1.032
fanout 2 2 4 4 4
the same, fanout 2 2 2 4 4                                 4.121      1.175
the same, fanout 2 2 2 2 4 4, trunk every 450 um           4.028      1.086
drivers over 0.2 pF cut in two at the same depth           4.512      1.842
the same at 0.25 pF, 0.15 pF                               4.292,     1.783,
                                                           4.873      2.123
the same at 0.3 pF with each column's root kept single     3.458      0.878
groups of leaves wider than 800 um cut at their widest     3.356      0.563
gap (the committed tree); 600 um and 1,000 um alike
the same at 450 um                                         3.468      0.678
the committed tree, then delay cells in front of early     3.601      0.691
columns until each column's latest pin is within 0.05 ns
=========================================================  =========  =====

The centroid tree puts every load at one depth, but each of its upper levels
drives 0.3 to 0.4 pF of wire across half the die, and the trunk to the root
adds two stages, so it was 0.5 ns slower than the columns. Cutting heavy
drivers in two moves their load to the parent, and the cuts cascade up to the
spine (2.0 pF on its second stage in the first try). Balancing the columns'
latest pins by measured delay cells lined up the maxima, but the skew is the
spread inside the columns, and legalizing the delay cells moved the latest
pin by 0.25 ns. The cause found in the committed tree's predecessor was one
group of eight leaves that straddled an SRAM and drove 0.61 pF over 1.8 mm;
cutting such groups at their widest gap removed it.

The committed tree meets 3.5 ns and 0.6 ns on the placed database at ss, but
not the 3.2 ns that the routed layout needs as margin, and its spine and second
column level drive more than five times a clkinv_16's input. The routed
figures are below.

Routed layout
-------------

The third pass (runs/runs.rst), built from an empty folder on a clean checkout,
laid the committed tree with its nets on the double-width, double-spacing
rule. The figures below were read on its final.odb before the stage that
routes unwired nets existed; that stage touches no clock net.
scripts/clock_insertion.tcl on final.odb, wires extracted with the kit's rules
at each corner's end:

======  ==============  ==========  ===========  ==========  ===========
mode    corner          insertion   placed       skew        placed
======  ==============  ==========  ===========  ==========  ===========
hr      ss_100C_1v60    3.308 ns    3.419 ns     0.957 ns    0.648 ns
hr      tt_025C_1v80    1.913 ns                 0.586 ns
hr      ff_n40C_1v95    1.313 ns                 0.403 ns
lr      ss_100C_1v60    3.384 ns    3.489 ns     0.957 ns    0.648 ns
lr      tt_025C_1v80    1.958 ns                 0.586 ns
lr      ff_n40C_1v95    1.344 ns                 0.403 ns
======  ==============  ==========  ===========  ==========  ===========

Sign-off later found 96 of the tree's nets open on this layout (runs/runs.rst),
so these figures rest on partial wires for those nets and are not a closure
result. Read as they stand, insertion meets 3.5 ns in every mode and corner, 0.1 ns under its placed
figure, where the second pass's routed figure was 0.12 ns over its placed one.
Skew misses at ss by 0.357 ns: the latest pin (u_search lane 2, 3.15 ns without
derate) is where it was placed, but the earliest pins, in the westernmost
columns (u_combiner.stored_energy), arrive 0.4 ns sooner than placed, at about
2.19 ns. Those columns hang from the spine's west inverter with a fixed pad
(clkbuf_2 and an inverter) sized against the placed spine, and the routed
spine on the wide rule is slower relative to them than the estimate.

Not done: a routed clock ECO that pads the west columns by their extracted
delay. It moves the capture clock of the west registers by about 0.4 ns, so it
needs a setup and hold pass of its own, and there was no time left in this run
for one. The skew miss stands in the README with its figure.

Fourth pass
-----------

The third pass's first detailed route (5_2_1_first_route.odb), taken before
the antenna repair and with every tree net whole, reads 3.347 ns and 0.664 ns
at ss in hr, against 3.411 ns and 0.648 ns placed. So the routed tree tracks
the placed one within 0.02 ns of skew, and the west columns' early arrival in
the final figures above came from the open nets, not from the padding. The
fourth pass therefore works on the placed tree. Its stages were read column by
column from the third pass's placement (per-column arrivals at ss without
derate):

- Each column's first cut halved its loads by count. Where loads are sparse,
  as between the south macros, one half spanned up to 1,400 um. Every half
  spanning over 900 um was among the latest (column 11's south half 2.89 to
  3.26 ns) and every compact half among the earliest (2.61 to 2.70 ns).
- The merge NAND3 drove two clkinv_16 (the spine and the west inverter) and
  reached 0.52 ns of slew at ss, and the spine's second stage drove five
  column roots and 1.3 mm of wire (0.51 pF, 0.55 ns).
- The ungated groups have chains of equal length, so the near group
  (clock_resumed, the reset synchronizer) arrived 0.41 ns before the far one
  (the output valids).

All on the third pass's placement, which the fourth pass's clean run rebuilt
exactly (same HPWL), with scripts/clock_insertion.tcl at ss in hr:

============================================================  =========  =====
tree                                                          insertion  skew
============================================================  =========  =====
third pass tree with the latch buffer (commit 7f91396)        3.411      0.648
the columns' halves cut again above 700, 800 or 900 um        3.662 to   1.027 to
                                                              3.667      1.041
cut by load at the top level                                  3.455      0.675
cut by load at the top two levels                             3.266      0.489
cut by load at all three levels                               3.268      0.490
top two by load, west branch behind the spine's first stage,  4.051      1.449
spine's last stage split
the same, west branch a clkbuf_16 with clkinv_4, clkinv_2 or  3.238 to   0.681 to
clkbuf_2 pads                                                 3.400      0.836
west branch a clkbuf_16 and a clkinv_16, clkinv_16 pads       3.293      0.730
the same, the two west columns nearest the spine's last       3.246      0.584
stage moved to it
the same, ungated chain with clkdlybuf4s25_2                  3.008      0.572
the same, near ungated group padded by a clkbuf_2             3.008      0.354
(committed, 6fdc0fc)
============================================================  =========  =====

Cutting the wide halves again only moved their wire up to the column root,
which then drove up to 0.5 pF. Cutting by load puts the cut where both parts
carry the same pins and wire, so the sparse half takes fewer loads. With the
west branch behind the spine's first stage, its clkinv_16 drove nine pads
over 1.3 mm after a loaded spine stage, and the west columns came 0.5 to
1.0 ns late. A clkbuf_16 loads the merge with 0.0075 pF against a clkinv_16's
0.038 pF, and its clkinv_16 then drives only the pads' clkbuf_2 inputs, as
before.

The committed tree on its own placement (4_1_tree.odb of the fourth pass) reads:

======  ==============  ==========  ==========
mode    corner          insertion   skew
======  ==============  ==========  ==========
hr      ss_100C_1v60    3.008 ns    0.354 ns
hr      tt_025C_1v80    1.787 ns    0.214 ns
hr      ff_n40C_1v95    1.289 ns    0.184 ns
lr      ss_100C_1v60    3.048 ns    0.354 ns
lr      ff_n40C_1v95    1.308 ns    0.185 ns
======  ==============  ==========  ==========

The latest pin is now in a west column (u_config, 2.865 ns without derate),
and the highest slew at a tree pin is 0.49 ns, at the three east column roots.

Routed, this tree missed. The clean run's first detailed route (commit 6fdc0fc)
read 3.416 ns and 0.769 ns at ss in hr, the latest pin u_delay.span_valid[1581]
in the channel under the south macros. Global routing had shown it first
(capacitance of the tree's nets, placement estimate against global route)::

    clock_core_net_661  0.155 pF -> 0.324 pF
    clock_core_net_394  0.141 pF -> 0.308 pF
    clock_core_net_416  0.079 pF -> 0.230 pF
    clock_core_net_383  0.134 pF -> 0.242 pF
    clock_core_net_645  0.132 pF -> 0.235 pF

Every one of them has a pin on a tree cell that clear_of_macros had put 4 um
from a macro's edge (y 586 or 157, the south macros spanning 163.86 to
580.4 um), and most join pins above and below those macros. The macros block
met1 to met4, and the tree routes on met3 and met4 alone, so those wires went
round the macros and into the gcells beside them from afar. 1,114 clock pins
lie in the channel under the south macros, in columns 7 to 14.

Fixes, judged at global route (10 extra iterations) on the same placement, ss,
hr, with the flow SDC's derates for insertion:

===========================================================  ===============  ===============
tree                                                         placed           global route
===========================================================  ===============  ===============
6fdc0fc (cells 4 um from macros)                             3.025 / 0.353    3.305 / 0.628
cells 15 um clear                                            3.024 / 0.355    3.173 / 0.505
cells 25 um clear                                            3.092 / 0.421    3.476 / 0.794
cells 10 um clear                                            3.025 / 0.355    3.150 / 0.483
10 um, channel pins a branch of their own in each column     3.228 / 0.557    3.240 / 0.578
the same, that branch started on a clkinv_8                  3.204 / 0.476    3.240 / 0.520
the same on a clkinv_4, a clkinv_2                           3.393 / 0.620,   3.492 / 0.730,
                                                             3.969 / 1.168    4.077 / 1.288
the same with clkinv_8, column roots placed among the        3.091 / 0.460    3.131 / 0.490
branches above the channel (committed, e6ff768)
===========================================================  ===============  ===============

Clearance alone left the latest pin in the channel at global route, where
the detours that remain are the ones detailed routing had lengthened most.
The channel branch keeps global route within 0.03 ns of placement, so that
the latest pin is an ordinary one. Its pins are few, and a clkinv_8 in front
of them pads them towards the rest. Placed at the centroid of all its
branches, a column root was drawn 300 um south by the channel branch, and the
spine's far inverter then reached 0.56 ns of slew driving the three east
roots; among the other branches it reads 0.44 ns, and no tree pin is above
0.45 ns placed. The routed figures are in runs/runs.rst.

Fifth pass
----------

The fifth pass keeps the fourth pass's tree and adds one change in the tree
stage: the rate mux's clk_acq merge becomes a nand3_1 and its two core gates
nand3_2 (specification, Rate mux), which puts 56 ps on the core side and none
on the ungated chain. It was built from an empty folder on a clean checkout
(runs/runs.rst); the slew ECO and the hold stage after it touch no clock net.
scripts/clock_insertion.tcl on its final.odb, wires extracted
with the kit's rules at each corner's end, pins behind the SDC's clkbuf_8:

======  ==============  ==========  ==========  ===========
mode    corner          insertion   skew        fourth pass
======  ==============  ==========  ==========  ===========
hr      ss_100C_1v60    3.125 ns    0.467 ns    3.115 / 0.551
hr      tt_025C_1v80    1.778 ns    0.268 ns    1.754 / 0.261
hr      ff_n40C_1v95    1.199 ns    0.191 ns    1.195 / 0.184
lr      ss_100C_1v60    3.230 ns    0.467 ns    3.154 / 0.551
lr      tt_025C_1v80    1.829 ns    0.271 ns    1.781 / 0.261
lr      ff_n40C_1v95    1.231 ns    0.191 ns    1.213 / 0.184
======  ==============  ==========  ==========  ===========

Insertion and skew are met in every mode and corner. The latest pin at ss is
u_search.u_lane[0].u_search_lane.y_im_cosine_high_2[9] and the earliest
u_delay.span_valid[3]. The same placement read 3.161 ns and 0.490 ns placed
and 3.130 ns and 0.468 ns on the first detailed route, so routing moved the
tree by less than 0.04 ns this time. From an ideal edge at the pins, as the
hand-off models have it, the latest pin reads 2.826 ns (hr) and 2.927 ns (lr)
at ss without derate.
