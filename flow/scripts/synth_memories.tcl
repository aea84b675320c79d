# ----------------------------------------------------------------------
# synth_memories.tcl    Register arrays mapped word by word, before the
#                       synthesis script can merge their words
# ----------------------------------------------------------------------

# The block has no inferred RAM: its stores are the SRAM macros. The
# frontend still reads each unpacked register array as a memory, and the
# synthesis script's memory passes then merge words written together into
# one wide word (rssi_sum_held[0][36] for the RTL's rssi_sum_held[1][0]),
# so that the netlist's register names no longer follow the RTL. Mapping
# the arrays here, as the RTL reading of the sign-off does, keeps one
# register name per word and bit.
memory_collect
memory_map
opt_clean
