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

# REGISTER NAMES
# Yosys merges flops with equal inputs (the pool's paired write addresses, for
# one) and recodes small state machines (the steering unit's held_close, the
# packer's head), and the RTL comparison then finds registers without a
# partner. FSM extraction is turned off and every flop is kept, so each RTL
# register reaches the netlist under its own name. Duplicated select registers
# stay apart for the same reason, as long as each copy is a register of its own.
# The wreduce pass ignores keep and trims a register from the top while a bit
# has the same D input and reset value as the bit below it, so {4{have_a}}
# leaves one flop.
setattr -set fsm_encoding {"none"} w:*
setattr -set keep 1 {t:$*dff*}
