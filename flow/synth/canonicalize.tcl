# CANONICALIZE HOOK
# ORFS sources this after reading the RTL, before its coarse synthesis.
source [file join [file dirname [info script]] clock_gate.tcl]

# REGISTER ARRAYS
# The RTL's unpacked register arrays (the scanner's table, the steering unit's
# pair flags, the pools' entries and the like) reach Yosys as memories, whose
# memory_share pass widens them by joining words before they are mapped to
# flops. The flops then take names of the widened words (table_q[0][100] for
# bit 1 of element 3), which the sign-off's RTL comparison pairs with the
# wrong RTL registers. Mapped here, each flop keeps its element and bit
# (table_q[3][1]). Every array of this design is a register array: the SRAMs
# are instantiated as macros.
memory_collect
memory_map
opt_clean
