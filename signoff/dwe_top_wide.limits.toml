# Namangan-DWE top level, wide derivative (outline about 2:1): the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[timing]

# Core clock, 1.0 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Register clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge, correlogram ingress
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# East edge, egress to the location hub fabric
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# North edge, register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[limits]
# 3% per rail in total, shared between the levels: 2% top, 1% each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2

# Throughput: four cell-symbol updates per cycle, from the workload's FIGURE update_rate
[[goal]]
figure = "bench_update_rate"
min = 4.0

# Final-symbol cell at the west port to its map entry at the east port, from FIGURE latency_cycles
[[goal]]
figure = "bench_latency_cycles"
max = 17

# Outline: the release's ceiling, which the derivative may not exceed; its own rectangle,
# 1.9 to 2.1 times as wide as tall, is what its partitions starting at 52% utilization,
# plain top channels of at most 12 um and the west strip give
[[goal]]
figure = "die_area_um2"
max = 85000
