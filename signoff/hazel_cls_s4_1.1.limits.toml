# Hazel-CLS derivative S4 1.1: erratum E6 fixed by a functional ECO on S4 1.0's routed layout, with spare cells
# Its bars and goals are S4 1.0's, unchanged.

include = "signoff/hazel_cls_s4.limits.toml"
