# Hazel-CLS derivative S4 settings, a layer over those of release 1.2
# Everything that depends on the slot count or the outline is derived by the scripts from RULE_SLOTS, the
# macro sizes and this outline; only what the derivative fixes stands here.

# Floorplan
# Core outline fixed at RTL freeze: the first synthesis of the 1.1 RTL at RULE_SLOTS = 4 gave 3,417 um2 of
# cells with flops at scan size and 17,556 um2 of macros, which the floorplan's derivation at 52% and 1.5:1
# sizes to this core. The floorplan prints the derived outline beside it at every run.
set frozen_outline {4 245.808 163.890}

# Scan
# About 4,690 core_clk flops and 1,130 hclk flops: 13 chains on core_clk and 3 on hclk (chains 13 to 15)
# keep the longest chain within 5% of the mean.
set scan_core_chains 13

# Placement
# Set the key and result port registers under their pins, in the bottom four rows.
set port_register_rows 4

# Clock tree
# The first-level macro's inputs hold 25 ps of setup slack before repair, under the 30 ps reserve, so the first
# pass leaves its clock about 50 ps after its drivers' mean. A second pass after setup repair moves it up.
set macro_clock_rebalance 1
