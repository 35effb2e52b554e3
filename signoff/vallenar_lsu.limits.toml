# Vallenar-LSU sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 170000                         # a ceiling: twice the planned 85,000 cells

[limits]
ir_drop_pct = 3                        # static drop a rail

[routing]
top_layer = "M7"                       # signals on M1 to M7
top_supply_layer = "M9"                # power on M8 and M9

[power]
macro_mw.fakeram7_64x256 = 4.0         # every macro at its accessed power

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333                     # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                       # 100 MHz, asynchronous
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# Port budgets in the functional mode
[[timing.port]]
name = ["lp0_*", "lp1_*", "sp_*"]      # load and store pipes, abutted neighbor
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["l2_*"]                        # L2 link, across the tile
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]     # register ring
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Targets measured by the bench's sustained workload
[[goal]]
figure = "bench_hit_accesses_per_cycle"
min = 2.99

[[goal]]
figure = "bench_load_hit_latency_cycles"
max = 7
