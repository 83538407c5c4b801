Slew at ss
==========

The SDC limits every pin to 0.5 ns of transition. tt and ff have met it since
the fourth pass's slew ECO; ss has not. Each attempt below was judged by the
flow's own count (diag session: extraction with the kit's max rules,
``report_check_types -max_slew``), which agreed with sign-off's within two
pins on both passes where both were read.

==========================================================  =========================  ==========  =============
attempt                                                     database                   pins over   worst (ns)
==========================================================  =========================  ==========  =============
none (hold ECO's antenna diodes last)                       fourth pass, 5_3_4_opens   127         0.838
repair_design, margins 20 (flow/eco_slew.tcl, pass 4)       fourth pass, final         87          0.626
the same, slew margin 40                                    fourth pass                crashed (signal 11), twice
buf_8 halfway into every SRAM pin buffer over 0.4 ns,       fourth pass                stopped: antenna round's
beside the macro's side edge (37 nets)                                                 route, DRT-0352
the same, legalized from the halfway point (37 nets)        fourth pass                stopped: DRT-0352
only the 8 nets over 0.5 ns, repeater at the pin edge's     fourth pass                31          0.56
corner (committed, a8c73d3)
the committed stage on the fifth pass's own database        fifth pass, first final    58 (60 by   0.575
(14 nets)                                                                              sign-off)
every signal net over 0.5 ns, not only the pin buffers',    fifth pass, 5_3_4_opens    47          0.69
repeater beside the side edge (17 nets)
==========================================================  =========================  ==========  =============

Every pin left over the limit is on a net of 0.5 mm or more that the antenna
repair loaded with diodes: the inputs of SRAM pin buffers, of placement
buffers on the way to them, and of the ECO's own repeaters, whose first
segment still runs from the logic round a macro to the corner of its pin
edge. repair_design rebuffers a net on its placement estimate, which reads
these routes short, so the repair leaves them near the limit and the diodes
of the next antenna round put them over it. Spreading the repeaters over more
nets moved the violations rather than removing them, and put more wire into
the channels beside the macros, where the antenna round's global route then
marked its guides congested.

What the remaining cause points to is placement, not the ECO: the drivers of
the SRAM inputs sit 500 to 600 um from the pin edge, on the far side of the
macro. Placing those drivers, or a repeater chain, along the route round the
macro before routing is not done; it changes the placement stage and needs a
full pass.
