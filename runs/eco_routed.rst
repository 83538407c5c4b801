Repair on the routed database
=============================

The first full pass ran no repair after placement-based estimates except a
hold ECO, and sign-off read setup -0.244 ns at ss, 1,513 pins over the 0.5 ns
slew limit, 7 SRAM read-data pins over their capacitance limit and 15 antenna
nets on that layout. The second pass adds repair at global route and rewrites
the ECO stage.

Extraction
----------

The old ECO read wires extracted with the platform's rcx_patterns.rules, on
which the failing path read +0.043 ns. Extracted with the kit's OpenRCX rules
at their max end (flow/eco_extract.tcl) and timed with the slow libraries
alone, the first layout gave exactly sign-off's figures: setup -0.243 ns, 1,513
slew, 7 capacitance and 15 antenna violations. The fast session reads the min
end of the same rules.

Repair at global route
----------------------

flow/global_route.tcl now loads the slow corner alone and runs repair_design
and repair_timing on the global routes::

    [INFO RSZ-0034] Found 515 slew violations.
    [INFO RSZ-0036] Found 28 capacitance violations.
    [INFO RSZ-0038] Inserted 178 buffers in 529 nets.
    [INFO RSZ-0094] Found 641 endpoints with setup violations.
        final |   6 |  25 |  23 |  1 |  0 | +0.0% | 0.005 | 0.0 | 0.0 | 1 | ...

Setup on the global routes went from -0.41 ns (TNS -35.2 ns) to -0.01 ns.
Global routing ended with 11 gcells overflowed by one (9 on met2, 2 on met4),
which detailed routing cleared.

ECO stage
---------

Tried first on the first pass's routed database: repair_design on a database
that carries only extracted wires judges every net it changes with no wire
(EST-0027), so the repeaters it put on long nets were sized as if unloaded and
the slew count rose again from 757 to 915. Placement estimates are now laid
down before the extracted file is read, so that a changed net gets an
estimate. The same trial found that the dont_touch pattern clock_* also
matched the register output clock_resumed, whose scan path was the worst hold
endpoint and had never been repaired; the tree's nets are now matched as
clock_*_net_*.

On the second pass's routed database (figures from the flow's own sessions,
ss with max-rule wires and ff with min-rule wires, flow SDC):

==========================  ==============  ================  ==================
figure                      5_2_route       after slow        after fast session
                                            session           (5_3_eco)
==========================  ==============  ================  ==================
setup WNS at ss             +0.019 ns       +0.059 ns         not read
slew / capacitance at ss    424 / 2         91 / 0            not read
hold WNS at ff              not read        -0.262 ns, 7      +0.050 ns, 0
                                            endpoints
antenna nets                19              not read          4
router violations           0               0                 0
cells added                                 40                54 and diodes
run time, 10 threads                        656 s             1,501 s
==========================  ==============  ================  ==================

The slow session's figures after repair use estimates on the changed nets,
not extracted wires. The four antenna nets left all end on SRAM inputs
(u_delay.u_bank0 csb0, u_capture.u_bank0 addr1[5], addr1[6] and addr1[8]),
where a long met4 wire reaches the macro's pin. Of the slew violations before
the ECO, 130 were antenna diodes on long nets and 15 were inputs of the clock
tree's own inverters, which the repair leaves alone.
