# Hazel-CLS release 1.3: the 1.1 GHz grade of release 1.2, same function, pins and outline

kind = "block"
kit = "asap7"

# ceiling: twice the 21,219 cells of the first synthesis at six rule slots
cells = 42000

[limits]
ir_drop_pct = 3

# crossings bounded within one core period
[timing]
max_delay_ns = 0.9

# core clock, 1.1 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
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

# sustained workload, nine keys in ten cycles at 1.1 GHz
[[goal]]
figure = "bench_lookup_mpps"
min = 982.2

# fixed latency from key to result
[[goal]]
figure = "bench_max_latency_cycles"
max = 11

# outline of release 1.0, 284.256 x 195.480 um
[[goal]]
figure = "die_area_um2"
max = 55567

# hold reserve for flat timing at the chip, worst of every mode and corner
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# standard-cell power at the workload: release 1.1's energy per lookup (13.757 mW at 1.0 GHz)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.1

# placed standard cells, fill, decaps and taps left out (release 1.1: 35,038)
[[goal]]
figure = "placed_cells"
max = 35000

# standard-cell area, fill, decaps and taps left out (release 1.1: 5,083 um2)
[[goal]]
figure = "cell_area_um2"
max = 5100

# recorded beside the targets
[[goal]]
figure = "leakage_mw"
value = "leakage_power_mw"

[[goal]]
figure = "clock_network_mw"
value = "clock_power_mw"
