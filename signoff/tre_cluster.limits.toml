kind = "block"
kit = "asap7"

# twice the planned 14,000 instances of the top's own logic
cells = 28000

[limits]
# The clock-tree bar of 2% at 1.25 times power-virus power is 1.6% at the power-virus
# power. The cluster grid takes 1.0% of it at every tile pin and top cell, and the tile
# grid 0.6%, so every tile cell, clock cells included, meets both bars.
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# instruction stream, from the abutting trace store
[[timing.port]]
name = ["instr_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# capture rows
[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# result words, to the DRAM write path
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AHB-Lite slave
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput per tile with no stall, from the sustained workload
[[goal]]
figure = "bench_gate_evals_per_cycle"
min = 4.0

[[goal]]
figure = "bench_capture_rows_per_cycle"
min = 1.0

[[goal]]
figure = "bench_result_words_per_cycle"
min = 1.0

# instruction at the tile port to its result word at the tile port, egress idle
[[goal]]
figure = "bench_result_latency_cycles"
max = 5

# eight tiles in two rows of four with their channels, the spine and the west block,
# frozen at 583.25 x 156.6 um
[[goal]]
figure = "die_area_um2"
max = 92000
