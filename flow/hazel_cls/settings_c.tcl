# Hazel-CLS derivative C settings, a layer over those of releases 1.2, 1.3 and 1.5

# Floorplan
# C's own outline: the core as wide as six lane columns with every channel at the 10 um minimum, and as tall as
# 60% starting utilization needs, within 1.4:1 to 1.6:1. The halo on the pin side of each macro, which faces its
# channel, is the floorplan check's 1.0 um minimum, so that every channel keeps 8 um placeable. The first-level
# macro no longer fits the south band with its halos, so it takes the bank row of the outer column 0, which has no
# banks at six slots, on the side of the key pins and the command logic.
set target_utilization 0.60
set frozen_outline {}
set outline_from_channels 1
set lane_channels {}
set aspect_range {1.4 1.6}
set macro_halo_channel [setting MACRO_HALO_CHANNEL 1.0]
set first_level_column [setting FIRST_LEVEL_COLUMN 0]
# The floorplan check holds C to its own outline and channels
set check_utilization {60.0 62.0}
set check_aspect {1.4 1.6}
set check_channel_placeable 8.0

# Clock tree
# Lift the leaf buffers of the port registers that arrive more than 40 ps after the mean in the layout timer: 5% of
# 1,000 ps less the 7 ps by which this timer reads those registers later than sign-off, and 3 ps for the router.
set port_register_window 40

# Hold repair of the ends under the margin only (1.5), with margins set so that the least hold slack at FF reaches
# C's +12 ps at sign-off. In trial c-t1, at a 15 ps margin for every end, sign-off read the data and memory inputs up
# to 5.0 ps under the layout timer and the scan inputs up to 1.3 ps under it, and 690 of the 1,669 hold buffers fed
# scan inputs. The data and memory inputs are therefore padded to 18 ps first, and the scan inputs then to 14 ps.
set hold_margin [setting HOLD_MARGIN 18]
set hold_margin_scan [setting HOLD_MARGIN_SCAN 14]

# Setup repairs aim at the sign-off reserve of 20 ps instead of 1.0's 30 ps: the layout timer read C's worst setup
# path within 1.1 ps of sign-off in trial c-t2, and the recovery keeps 40 ps. At 30 ps, c-t2 signed off at +32.9 ps of
# setup with 13.152 mW of standard-cell power, over the 13.1 mW goal; at 20 ps, c-t5 gave +34.8 ps and 13.034 mW.
set setup_margin [setting SETUP_MARGIN 20]
