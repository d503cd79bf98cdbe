#!/usr/bin/env python3
"""Chain list with one chain 10% over the mean"""

import math
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: chain_balance_long.py CHAINS_TXT OUT")
source, target = sys.argv[1:]

with open(source) as handle:
    lines = handle.readlines()
rows = [line.split() for line in lines if line.strip() and not line.startswith("#")]
if len(rows) < 2:
    sys.exit(f"chain_balance_long: fewer than two chains in {source}")

# Lengthen the first chain so that it stays 10% over the mean that it raises
others = sum(int(row[1]) for row in rows[1:])
length = math.ceil(1.1 * others / (len(rows) - 1.1))
original = rows[0][1]
rows[0][1] = str(length)

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as handle:
    handle.write(f"# Written by chain_balance_long.py from {source}, chain {rows[0][0]} at {length} flops\n")
    handle.writelines(line for line in lines if line.startswith("#"))
    handle.writelines(" ".join(row) + "\n" for row in rows)
print(f"chain_balance_long: chain {rows[0][0]} lengthened from {original} to {length} flops in {target}")
