# Hazel-CLS release 1.5: the 1.1 GHz grade of release 1.3 laid out again, with the setup reserve of the 1.0 GHz grade
# and spare cells. Function, bench, design file, constraints, pins, pin order and outline of release 1.3; every bar
# and goal of 1.3 holds unchanged.

include = "signoff/hazel_cls_1.3.limits.toml"

# setup reserve for flat timing at the chip and later metal-only fixes, worst of every mode and corner
# (release 1.3: +3.9 ps; release 1.4 at 1.0 GHz: +38.0 ps against the same reserve)
[[goal]]
figure = "setup_slack_ns"
min = 0.020
