# Sourced by the flow's canonicalize step (SYNTH_CANONICALIZE_TCL), once the hierarchy is read.
#
# Every register array is mapped here to one flip-flop word per entry, before synthesis's memory
# passes run. Those passes otherwise merge arrays whose entries are written together into wider
# words: the hole table's 16 entries of hole_end became 8 words of 32 bits named after the first
# entries, so that pairing registers by name with the RTL went wrong downstream of the table. Mapped
# here, each entry keeps the RTL's name (hole_end[5] and so on) and its own enable.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
