# Hazel-CLS derivative C: release 1.4's function, pins and pin order in an outline 12% smaller than release 1.0's,
# at 60% starting utilization. Every bar and goal of release 1.4 holds, except the outline, which is C's own.

kind = "block"
kit = "asap7"

# ceiling: twice the 21,219 cells of the first synthesis at six rule slots
cells = 42000

[limits]
ir_drop_pct = 3

# crossings bounded within one core period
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

# outline at 60% starting utilization, 1.4:1 to 1.6:1 (release 1.0: 55,566 um2 at 52% and 1.5:1)
[[goal]]
figure = "die_area_um2"
max = 48800

# setup reserve for flat timing at the chip and later metal-only fixes, worst of every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# hold reserve for flat timing at the chip, worst of every mode and corner
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# placed standard cells, fill, decaps and taps left out (release 1.4: 29,094)
[[goal]]
figure = "placed_cells"
max = 31500

# standard-cell area, fill, decaps and taps left out (release 1.4: 4,786.9 um2)
[[goal]]
figure = "cell_area_um2"
max = 4830

# standard-cell power at the workload (release 1.4: 13.086 mW)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.1

# recorded beside the targets
[[goal]]
figure = "leakage_mw"
value = "leakage_power_mw"

[[goal]]
figure = "clock_network_mw"
value = "clock_power_mw"
