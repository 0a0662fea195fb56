kind = "block"
kit = "asap7"
cells = 100000                     # about 50,000 instances planned; ceiling at twice the estimate

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

[power.macro_mw]                   # full-rate macro power for IR analysis
fakeram_256x128 = 6.0
fakeregfile_64x64 = 2.0
fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 1.0                 # longest bound on a crossing or asynchronous input

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["crypto_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# GOALS
[[goal]]
figure = "bench_beats_per_kcycle"  # segment beats accepted per 1,000 core cycles on the sustained workload
min = 1000

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 284.796 x 204.660 um from 52% starting utilization at 1.4:1
min = 58280
max = 58295
