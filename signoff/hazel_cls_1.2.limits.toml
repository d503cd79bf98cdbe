# Hazel-CLS release 1.2: power and area recovery, same function, pins and outline as release 1.1

include = "signoff/hazel_cls.limits.toml"

# placed standard cells, fill, decaps and taps left out (release 1.1: 35,038)
[[goal]]
figure = "placed_cells"
max = 31500

# standard-cell area, fill, decaps and taps left out (release 1.1: 5,083 um2)
[[goal]]
figure = "cell_area_um2"
max = 4830

# standard-cell power at the workload (release 1.1: 73.6 mW less 59.8 mW in the memories)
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

# setup reserve that power recovery leaves, worst of every mode and corner (release 1.1: +76.9 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# hold reserve for flat timing at the chip, worst of every mode and corner (release 1.1: +12.1 ps)
[[goal]]
figure = "hold_slack_ns"
min = 0.006
