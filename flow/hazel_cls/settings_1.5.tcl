# Hazel-CLS release 1.5 settings, a layer over those of releases 1.2 and 1.3

# Placement
# Placement's repair, timed on ideal clocks against the 30 ps margin, left 24% of 1.3's cells at SLVT before
# the tree was built. SLVT cells are barred there, so that only the repairs on the built tree use them.
set place_barred_thresholds {SL}

# Clock tree
# Clock each memory as early as the 30 ps reserve of the ranks into and out of it allows, instead of at the
# level of most slack, so that its inputs need the least hold padding.
set macro_clock_setup 0
set macro_clock_earliest 1
set macro_clock_reserve 30

# Pad the key inputs to 14 ps of hold, the repair margin and 4 ps for routing, with LVT buffers in small steps.
# Fast-corner delays in ps are first estimates, which the rounds correct.
set key_padding_aim 14
set key_padding_masters {BUFx2_ASAP7_75t_L 14 HB1xp67_ASAP7_75t_L 15.5 HB2xp67_ASAP7_75t_L 23
    HB3xp67_ASAP7_75t_L 30 HB4xp67_ASAP7_75t_L 38}

# Routing
# Put the spare groups in after the clock step, where the chains are stitched and the tree and its hold padding
# are built, and before routing, so that no routed net moves for them.
set spares_before_route 1
set spare_dense_modules {u_commit u_ahb_slave}
set spare_dense_share 0.8
