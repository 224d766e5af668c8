# Dunoon-MPP wide-word derivative with a memory test: the specification's limits for the flat macro dunoon_mpp at
# 1.0 GHz in the compact outline with two 256x256 SRAMs, a built-in memory test and the test pins; as for the
# wide-word derivative, whose function, latencies and block rate it keeps with the test pins at 0
kind = "block"
kit = "asap7"

# size at eight lanes, 25,400 cells at the first synthesis against the estimate of 48,000; ceiling at twice that
cells = 52000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the SRAMs draw 6.0 mW in all for the IR analysis, as the four of the 1.0 GHz grade: 3.0 mW for each of the two
[power]
macro_mw = { fakeram7_256x256 = 3.0 }

# clock by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# functional port budgets by interface
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "md_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# reset, scan and test pins in functional mode, and drive and load of every port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# block rate on the sustained run, and both latencies over every run
[[goal]]
figure = "bench_cycles_per_block"
max = 8

[[goal]]
figure = "bench_max_recon_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_cost_latency_cycles"
max = 23

# outline: the slot of the compact derivative, 98.10 x 156.96 um, west and east edges 1.6 times the others, at most
# 15,400 um2
[[goal]]
figure = "die_width_um"
max = 98.10

[[goal]]
figure = "die_height_um"
max = 156.96

[[goal]]
figure = "die_area_um2"
max = 15400

# power on the sustained workload at TT, as for the 1.0 GHz grade since release 1.1
[[goal]]
figure = "power_mw"
max = 29.5
