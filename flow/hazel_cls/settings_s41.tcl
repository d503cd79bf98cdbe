# Hazel-CLS derivative S4 1.1 settings, a layer over those of S4

# Spare cells
# S4's command, commit and error logic lies in the centre channel above the first-level macro, and its south band
# holds only the port registers, so the dense spare grid covers the placed extent of these modules.
set spare_dense_modules {u_commit u_ahb_slave}
