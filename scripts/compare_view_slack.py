#!/usr/bin/env python3
# View slack against sign-off

import json
import os
import re
import sys

NAME = "compare_view_slack"
BUDGET = re.compile(r"^set_(input|output)_delay\s")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
PORTS = re.compile(r"\[get_ports \{([^}]+)\}\]\s*$")


def budgets(path):
    """Map (direction, port, clock, edge, side) of every port budget to its reference pin, or '' for none."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if not BUDGET.match(line):
                continue
            words = line.split()
            clock = CLOCK.search(line)
            ports = PORTS.search(line)
            if clock is None or ports is None:
                raise ValueError("%s: cannot read '%s'" % (path, line.strip()))
            reference = REFERENCE.search(line)
            edge = "fall" if "-clock_fall" in words else "rise"
            sides = [side for side in ("min", "max") if "-" + side in words] or ["min", "max"]
            for port in ports.group(1).split():
                for side in sides:
                    key = (words[0], port, clock.group(1), edge, side)
                    found[key] = reference.group(1) if reference else ""
    if not found:
        raise ValueError("%s: no port budget" % path)
    return found


if len(sys.argv) != 4:
    sys.exit("usage: compare_view_slack.py VIEWS_DIR REPORT_JSON TOLERANCE_PS")
views_dir, report_file, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
timing_file = os.path.join(views_dir, "logs", "timing.tsv")
signoff_timing = os.path.join(os.path.dirname(report_file), "timing")

try:
    with open(report_file) as handle:
        figures = json.load(handle)["figures"]
except (OSError, ValueError, KeyError) as error:
    print("%s: FAIL: cannot read the sign-off figures in %s: %s" % (NAME, report_file, error))
    sys.exit(1)

measured = {}
try:
    with open(timing_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                print("%s: FAIL: cannot read '%s' in %s" % (NAME, line.strip(), timing_file))
                sys.exit(1)
            mode, corner, setup, hold = fields
            measured[(mode, corner)] = {"setup": float(setup), "hold": float(hold)}
except OSError as error:
    print("%s: FAIL: cannot read the view slacks: %s" % (NAME, error))
    sys.exit(1)

# Compare each mode and corner that sign-off timed
print("%s: %s against %s, within %.1f ps" % (NAME, timing_file, report_file, tolerance))
print("%-6s %-6s %-6s %10s %10s %8s" % ("mode", "corner", "check", "views_ns", "signoff_ns", "diff_ps"))
failures = 0
compared = 0
timed = set()
for key in sorted(figures):
    parts = key.split("_")
    if len(parts) != 5 or parts[1] != "slack" or parts[0] not in ("setup", "hold") or parts[4] != "ns":
        continue
    check, _, mode, corner, _ = parts
    timed.add((mode, corner))
    if (mode, corner) not in measured:
        print("%s: FAIL: sign-off timed %s at %s, the views were not" % (NAME, mode, corner))
        failures += 1
        continue
    views = measured[(mode, corner)][check]
    difference = (views - figures[key]) * 1000
    compared += 1
    flag = "" if abs(difference) <= tolerance else "  over"
    print("%-6s %-6s %-6s %10.4f %10.4f %8.2f%s" % (mode, corner, check, views, figures[key], difference, flag))
    if flag:
        failures += 1

if compared == 0:
    print("%s: FAIL: no slack figure per mode and corner in %s" % (NAME, report_file))
    sys.exit(1)

# Compare the reference registers of the port budgets with those that sign-off read at each corner
print("%s: reference registers of each corner's constraints against %s" % (NAME, signoff_timing))
print("%-6s %-6s %-8s %7s  %s" % ("mode", "corner", "clock", "budgets", "reference"))
mismatched = 0
for mode, corner in sorted(timed):
    view_sdc = os.path.join(views_dir, "%s_%s.sdc" % (mode, corner))
    signoff_sdc = os.path.join(signoff_timing, mode, corner, "effective.sdc")
    try:
        view_budgets = budgets(view_sdc)
        signoff_budgets = budgets(signoff_sdc)
    except (OSError, ValueError) as error:
        print("%s: FAIL: %s at %s: %s" % (NAME, mode, corner, error))
        mismatched += 1
        continue
    for key in sorted(set(view_budgets) - set(signoff_budgets))[:5]:
        print("%s: FAIL: %s at %s: %s %s on %s has a budget in the views only" % (NAME, mode, corner, key[0], key[1], key[2]))
    for key in sorted(set(signoff_budgets) - set(view_budgets))[:5]:
        print("%s: FAIL: %s at %s: %s %s on %s has a budget in sign-off only" % (NAME, mode, corner, key[0], key[1], key[2]))
    one_side = len(set(view_budgets) ^ set(signoff_budgets))
    pairs = {}
    for key in set(view_budgets) & set(signoff_budgets):
        pair = (key[2], view_budgets[key], signoff_budgets[key])
        pairs[pair] = pairs.get(pair, 0) + 1
    for (clock, view_reference, signoff_reference), count in sorted(pairs.items()):
        if view_reference == signoff_reference:
            print("%-6s %-6s %-8s %7d  %s" % (mode, corner, clock, count, view_reference or "none"))
        else:
            print("%s: FAIL: %s at %s: %d %s budgets count from %s in the views, from %s in sign-off" % (
                NAME, mode, corner, count, clock, view_reference or "no register", signoff_reference or "no register"))
            mismatched += 1
    if one_side:
        mismatched += 1

if failures:
    print("%s: FAIL: %d of %d slacks differ by more than %.1f ps" % (NAME, failures, compared, tolerance))
if mismatched:
    print("%s: FAIL: %d reference registers or budgets differ from sign-off's" % (NAME, mismatched))
if failures or mismatched:
    sys.exit(1)
print("%s: PASS: %d slacks within %.1f ps of sign-off, every budget on sign-off's reference register" % (
    NAME, compared, tolerance))
