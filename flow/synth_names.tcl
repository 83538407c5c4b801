# Yosys hook, sourced by ORFS after the sources are read (SYNTH_CANONICALIZE_TCL).
#
# The front end reads every unpacked array as a memory. Left to synthesis, the memory passes merge
# neighbouring words into wide ports and map them to flip-flops only later, so that a flop is named
# after a chunk of the merged word (window[1][447]) or not at all, and no longer after its array
# element. Mapping the arrays to flip-flops here, straight after the processes are read, gives each
# flop its element's name (window[30][31]), which the register-by-register comparison with the RTL
# needs in order to pair the registers.
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
