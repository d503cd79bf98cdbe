# Hazel-CLS release 1.4: erratum E6 fixed in the 1.0 GHz grade by a functional ECO on release 1.2's routed layout,
# with spare cells in its base layers. Function of release 1.3, bench, pins, pin order and outline of release 1.1.
# Every bar and goal of release 1.2 holds unchanged: placed cells, cell area, standard-cell power at the workload,
# and the setup and hold reserves.

include = "signoff/hazel_cls_1.2.limits.toml"
