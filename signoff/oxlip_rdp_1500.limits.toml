# Oxlip-RDP range and Doppler processor slice, 1.5 GHz speed grade: the specification's limits.
# One flat level, oxlip_rdp. Modes: func and shift. Clocks: clk and ring_clk.
# The same limits as the 1.41 GHz grade but for the core clock period and the macro power
# estimates, which scale with it. The port budgets stay absolute: the neighbours' paths keep
# their delay at the same corner.
kind = "block"
kit = "asap7"
# Planned size about 85,000 instances; this ceiling is twice that.
cells = 170000

[limits]
# Static IR drop per rail under the sustained workload.
ir_drop_pct = 3

[routing]
# Signals on M1 to M7; power on M8 and M9.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Macro power estimates of the specification at 1.41 GHz, scaled with the clock
# (709 / 666), added to each instance.
macro_mw.fakeram_256x128 = 5.32
macro_mw.fakeram7_128x64 = 2.13
macro_mw.fakeregfile_128x64 = 2.13

# Clocks. The first entry that matches a clock and mode binds.
[[timing.clock]]
name = "clk"
modes = ["func"]
# 1.5 GHz: 666 ps.
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Port budgets in func mode, by interface. Each stream's figure holds for
# every port of that stream, its tready included.
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "dop_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Scan shift at 200 MHz: every timed port has the ring's 2.0 ns budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port, every mode: the neighbour's driver and load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Latency from the last sample of a code period at the input port to that
# period's last accumulator write, in sample periods. At most 160, and held
# at 151, its value at RTL freeze, from then on.
[[goal]]
figure = "bench_latency_sample_periods"
min = 151
max = 151

# Outline set at RTL freeze from 62 % starting utilisation: a die of
# 445.824 x 114.480 um.
[[goal]]
figure = "die_area_um2"
max = 51038

# Multiply lanes: eight planned, two to eight accepted.
[[goal]]
figure = "bench_lanes"
min = 2
max = 8

# Throughput: L/8 samples per cycle, that is 1000 per kilocycle per eight lanes.
[[goal]]
figure = "throughput_per_8_lanes"
value = "bench_samples_per_kcycle * 8 / bench_lanes"
min = 1000
