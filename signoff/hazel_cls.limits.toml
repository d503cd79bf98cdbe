# Hazel-CLS classifier slice, flat block on ASAP7

kind = "block"
kit = "asap7"

# ceiling: twice the 21,219 cells of the first synthesis at six rule slots
cells = 42000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# fabric clock, asynchronous to the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clocks
[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# key interface, south edge
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

# result interface, south edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

# AHB-Lite slave and interrupt, west edge
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]

# drive and load at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained workload, nine keys in ten cycles
[[goal]]
figure = "bench_lookup_mpps"
min = 892.9

# fixed latency from key to result
[[goal]]
figure = "bench_max_latency_cycles"
max = 11

# outline fixed at RTL freeze, 284.256 x 195.480 um
[[goal]]
figure = "die_area_um2"
max = 55567
