#!/usr/bin/env python3
"""Placed design less one leaf macro"""

import os
import re
import sys

LEAF_MASTER = "fakeram_256x128"


def say(text):
    print(f"floorplan_macro_removed: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: floorplan_macro_removed.py PLACED_DEF OUT_DEF")
source, target = sys.argv[1:]
try:
    with open(source) as handle:
        lines = handle.readlines()
except OSError as error:
    fail(f"cannot read {source}: {error.strerror}")

# Find the first leaf macro in COMPONENTS
start = next((number for number, line in enumerate(lines) if re.match(r"COMPONENTS\s+\d+\s*;", line)), None)
end = next((number for number, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
if start is None or end is None:
    fail(f"no COMPONENTS section in {source}")
victim = None
for number in range(start + 1, end):
    match = re.match(r"\s*-\s+(\S+)\s+" + LEAF_MASTER + r"\s", lines[number])
    if match:
        victim = (number, match.group(1))
        break
if victim is None:
    fail(f"no {LEAF_MASTER} instance in {source}")
number, instance = victim
if not lines[number].rstrip().endswith(";"):
    fail(f"the component {instance} spans more than one line")

# Drop it and lower the count
count = int(lines[start].split()[1])
lines[start] = f"COMPONENTS {count - 1} ;\n"
del lines[number]

# Drop its pins from every net, which would otherwise name a missing instance
pin = re.compile(r"\(\s*" + re.escape(instance) + r"\s+\S+\s*\)\s*")
dropped = 0
for index, line in enumerate(lines):
    if instance in line:
        line, found = pin.subn("", line)
        dropped += found
        if instance in line:
            fail(f"line {index + 1} still names {instance}")
        lines[index] = line

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as handle:
    handle.write(f"# Written by floorplan_macro_removed.py from {source}, without {instance}\n")
    handle.writelines(lines)
say(f"removed {instance} ({LEAF_MASTER}) and {dropped} of its net pins, {count - 1} components left")
say(f"wrote {target}")
