#!/usr/bin/env python3
# View slack against sign-off

import json
import sys

NAME = "compare_view_slack"

if len(sys.argv) != 4:
    sys.exit("usage: compare_view_slack.py TIMING_TSV REPORT_JSON TOLERANCE_PS")
timing_file, report_file, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])

try:
    with open(report_file) as handle:
        figures = json.load(handle)["figures"]
except (OSError, ValueError, KeyError) as error:
    print("%s: FAIL: cannot read the sign-off figures in %s: %s" % (NAME, report_file, error))
    sys.exit(1)

measured = {}
with open(timing_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4:
            print("%s: FAIL: cannot read '%s' in %s" % (NAME, line.strip(), timing_file))
            sys.exit(1)
        mode, corner, setup, hold = fields
        measured[(mode, corner)] = {"setup": float(setup), "hold": float(hold)}

# Compare each mode and corner that sign-off timed
print("%s: %s against %s, within %.1f ps" % (NAME, timing_file, report_file, tolerance))
print("%-6s %-6s %-6s %10s %10s %8s" % ("mode", "corner", "check", "views_ns", "signoff_ns", "diff_ps"))
failures = 0
compared = 0
for key in sorted(figures):
    parts = key.split("_")
    if len(parts) != 5 or parts[1] != "slack" or parts[0] not in ("setup", "hold") or parts[4] != "ns":
        continue
    check, _, mode, corner, _ = parts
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
if failures:
    print("%s: FAIL: %d of %d slacks differ by more than %.1f ps" % (NAME, failures, compared, tolerance))
    sys.exit(1)
print("%s: PASS: %d slacks within %.1f ps of sign-off" % (NAME, compared, tolerance))
