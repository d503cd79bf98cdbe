#!/usr/bin/env python3
"""Core reset cut off in a netlist copy"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: xprop_reset_cut.py NETLIST OUT")
source, target = sys.argv[1:]

with open(source) as handle:
    text = handle.read()

# Feed every reader of core_rst_n from an undriven wire instead
text, readers = re.subn(r"(\.\w+\s*\(\s*)core_rst_n(\s*\))", r"\1core_rst_n_cut\2", text)
text, declared = re.subn(r"(\n\s*input\s+core_rst_n\s*;)", r"\1\n wire core_rst_n_cut;", text, count=1)
if readers == 0 or declared != 1:
    sys.exit(f"xprop_reset_cut: core_rst_n not found in {source}")

with open(target, "w") as handle:
    handle.write(text)
print(f"xprop_reset_cut: {readers} readers of core_rst_n cut off in {target}")
