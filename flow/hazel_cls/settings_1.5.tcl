# Hazel-CLS release 1.5 settings, a layer over those of releases 1.2 and 1.3

# Placement
# Placement's repair, timed on ideal clocks against the 30 ps margin, left 24% of 1.3's cells at SLVT before
# the tree was built. SLVT cells are barred there, so that only the repairs on the built tree use them.
set place_barred_thresholds {SL}

# Clock tree
# Fix the key and result port registers under their pins for the rest of the flow, since setup repair moves
# registers along late paths (a result register 28.6 um from its pin in trial r15-t7).
set fix_port_registers 1

# Clock each memory as early as the 30 ps reserve of the ranks into and out of it allows, instead of at the
# level of most slack, so that its inputs need the least hold padding.
set macro_clock_setup 0
set macro_clock_earliest 1
set macro_clock_reserve 30

# Pad the key inputs to 20 ps of hold with LVT buffers in small steps, behind one small LVT port buffer each.
# Fast-corner delays in ps are first estimates, which the rounds correct.
set key_padding_aim 20
set key_padding_masters {BUFx2_ASAP7_75t_L 14 HB1xp67_ASAP7_75t_L 15.5 HB2xp67_ASAP7_75t_L 23
    HB3xp67_ASAP7_75t_L 30 HB4xp67_ASAP7_75t_L 38}
set key_port_buffer BUFx2_ASAP7_75t_L

# Pad only the ends under the hold margin. Otherwise the repair also pads ends that meet the margin narrowly, for
# coupling and variation that sign-off does not time. In trial r15-t3 the routing stage's hold repair put in 1,597
# buffers for 45 ends under the margin.
set hold_missed_only 1

# Routing
# Read the constraints again once the routing stage has its global wires, and the ECO stage its extraction, so that
# the port budgets count from the registers nearest the means on those wires. The pins picked on the placement's
# estimate read the key inputs' hold 12 ps apart from sign-off in trial r15-t8, where the trim left them over the aim.
set read_constraints_after_parasitics 1

# Put the spare groups in after the clock step, where the chains are stitched and the tree and its hold padding
# are built, and before routing, so that no routed net moves for them. The dense grid covers the middle 80% of
# the command and commit logic along each axis, at about a third of the pitch of 1.4's, so that it holds about
# as many groups as 1.4's south band.
set spares_before_route 1
set spare_dense_modules {u_commit u_ahb_slave}
set spare_dense_share 0.8
set spare_pitch_dense 11.0

# Routing and repair of the routed design
# Raise thresholds one cell at a time after the bulk pass, and keep 40 ps in this timer: the 20 ps reserve, and
# up to 20 ps by which this timer reads weak, slow-slew paths better than sign-off (13.3 ps at u_commit.rd_data in
# trial r15-t4).
set recovery_one_by_one 1
set recovery_setup_reserve 40

# Make hold padding smaller on the routed wires where it costs the reserve or the key inputs are over their aim
# The key inputs are trimmed to 16 ps of hold, 10 ps over sign-off's bar for what routing the trim's changes moves.
set eco_trim 1
set key_trim_aim 16
