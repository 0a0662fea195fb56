include = "signoff/lombok_trs.limits.toml"
design = "design.json"

# The bench's long run takes 442,770 cycles. On the final netlist of the
# lane-keeping layout it had not ended after 20 minutes, the default time-out
# (the final netlist of the rate-repair layout ran at 0.25 us of simulated
# time a second, so the long run needs about 30 minutes there).
patience = 3

# The final database and GDS by default; -D database=... (and -D gds=...)
# check an earlier stage's database while the layout is being built.
[vars]
database = "build/lombok_trs/6_final.odb"
gds = "build/lombok_trs/6_final.gds"

[files]
synth = "build/synth/lombok_trs.synth.v"
odb = "$database"
gds = "$gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lombok_trs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lombok_trs.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# CONSTANT REGISTERS
# Synthesis replaces a register whose next state is a constant by that
# constant, even with every flop kept: steer's piece 0 is always the abort
# word (eof, eor, abort and seq_zero set), and the packer's byte mask always
# takes its last byte.
[[retimed]]
registers = ["u_steer.f_pc_eof[0]", "u_steer.f_pc_eor[0]", "u_steer.f_pc_abort[0]", "u_steer.f_pc_seq_zero[0]", "g_lane[*].g_used.packer.mask[31]"]
reason = "constant next state (trs_steer piece 0 is the abort word; trs_packer mask_next[31] compares 31 >= base), so synthesis ties the register's output to the constant"

# CROSSINGS
# Scan mode takes the reset pins past the synchronizers, so the reset scheme holds in func only.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "crypto_rst_n"]
reason = "each reset pin is asserted asynchronously and reaches each domain only through a two-flop synchronizer, for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["g_pool[*].pool.g_lane[*].write_gray", "g_pool[*].pool.read_gray", "g_pool[*].pool.g_lane[*].flow_rgray", "g_pool[*].pool.g_lane[*].seq_rgray", "g_pool[*].pool.g_lane[*].tag_rgray"]
reason = "Gray-coded staging entry pointers and sideband FIFO read pointers into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["g_cpl[*].cpl_fifo.write_gray", "g_cpl[*].cpl_fifo.read_gray"]
reason = "Gray-coded completion FIFO pointers into two-flop synchronizers. Synthesis keeps every register under its own name, so the top bit of each Gray pointer crosses from its own register, not from the binary pointer's."

[[crossing]]
scheme = "qualified"
from = ["g_pool[*].pool.g_flags[*].flags", "g_pool[*].pool.g_lane[*].g_order[*].order_entry", "g_pool[*].pool.g_lane[*].g_flow[*].flow_entry", "g_pool[*].pool.g_lane[*].g_side[*].seq_entry", "g_pool[*].pool.g_lane[*].g_side[*].tag_entry"]
reason = "staging entry flags, a lane's list of staging blocks and the flow, record sequence and tag FIFO words are written before the entry's Gray write pointer moves (a block's list slot when the block is taken, before its first entry), and read only after the synchronized copy of that pointer shows the entry"

[[crossing]]
scheme = "qualified"
from = ["g_cpl[*].cpl_fifo.g_entry[*].entry"]
reason = "completion FIFO words are written on the edge that moves the Gray write pointer, and read only after the synchronized copy of that pointer shows the word"

# POWER
# The window is the workload's measured stretch, after warm-up and before the drain.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# SUSTAINED RATE
# one beat per cycle on every steady-state window of the rate runs
[[goal]]
figure = "bench_long8_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_long4_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_same64_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed1460x64_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed1460x64_seed2_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed1460x64_seed3_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed1460x64_seed4_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed1460x1460_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed1460x1460_seed2_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed1460x1460_seed3_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed1460x1460_seed4_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed256x64_seed3_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed256x64_seed9_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed256x64_seed15_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed256x64_seed17_beats_per_kcycle"
min = 1000

# flows in turn and 16 random flows over long records, the seed-1 windows of the long run
[[goal]]
figure = "bench_turn8x1000_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_turn8x2000_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_turn8x2048_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_turn8x3000_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_turn8x4096_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_turn8x12000_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_turn8x16384_random_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_turn6x16384_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_turn4x2000_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_turn4x1000_seed1_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mixed1460x16384_seed1_beats_per_kcycle"
min = 1000
