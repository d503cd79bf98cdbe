# Hazel-CLS release 1.3 settings, a layer over those of release 1.2

# Placement
# Set the key and result port registers under their pins, in the bottom four rows, as in S4.
set port_register_rows 4

# Clock tree
# Place each macro's clock for setup, between the ranks that end at its pins (2, 5 and 7) and those that start
# at it (3, 6 and 8), instead of release 1.2's bound at its drivers' mean. At 909 ps that bound would take about
# 60 ps from rank 7, while the macro outputs keep over 300 ps of slack before repair. The hold buffers that the
# later macro inputs need count against the hold buffer target.
set macro_clock_balance 0
set macro_clock_setup 1

# Lift the leaf buffers of the port registers that arrive more than 35 ps after the mean in the layout timer, which
# reads those registers about 7 ps later than sign-off, so that all stay within sign-off's 45.45 ps (5% of 909 ps).
set port_register_window 35
