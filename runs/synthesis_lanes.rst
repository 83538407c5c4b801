Synthesis size against LANES
============================

The first full synthesis was run at each accepted lane count with the
settings of ``flow/config.mk`` at that time (``SYNTH_ARGS = -noabc``,
``ABC_AREA = 1``, empty ``ADDER_MAP_FILE``), the top's ``LANES`` set through
``VERILOG_TOP_PARAMS``. The counts are the total of Yosys's ``synth_stat``
report, buffers and inverters included, with the six SRAM macros.

======  ===========  ==================
LANES   cells        std-cell + macro
                     area (um^2)
======  ===========  ==================
3       94,504       2.37e6
4       106,261      2.45e6
5       119,538      2.52e6
6       131,901      2.60e6
======  ===========  ==================

Each lane adds about 12,500 cells at these settings, against the plan's 4,500,
and the block without lanes is near 57,000 cells, so every accepted lane count
is far above the planned 38,000. The count nearest the plan is at LANES = 3,
which is the value now set in ``rtl/shaula_acq.sv``. The design is off its
planned size by a factor of 2.5 at that setting. It is neither padded nor cut:
the excess comes from the live correlator's four 64-term adder trees (about
30,000 cells in a unit synthesis), the 224-word combiner store in flops and the
lanes' pipelined derotators.

At LANES = 3 the search takes 1,464 to 1,475 cycles from the detection to the
estimate, within the deadline of about 2,016 cycles, and the bench passes all
twelve runs.

Not yet run: the same sweep with the synthesis settings chosen for timing
closure, which change the counts by up to a factor of 1.8.
