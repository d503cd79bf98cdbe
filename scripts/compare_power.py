#!/usr/bin/env python3
# Standard-cell power of an ECO layout against its start, by group, from two sign-off power runs

import argparse
import csv
import fnmatch
import sys


def say(text):
    print(f"compare_power: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_instances(path):
    cells = {}
    try:
        handle = open(path, newline="")
    except OSError:
        fail(f"no instance table {path}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                values = tuple(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w"))
            except ValueError:
                fail(f"unparsed row of {path}: {row}")
            cells[row["instance"]] = (row["cell"], values)
    if not cells:
        fail(f"no instance in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="instances.tsv of the start's sign-off power run")
    parser.add_argument("eco", help="instances.tsv of the ECO layout's sign-off power run")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PATTERN[,PATTERN]",
                        help="new cells by name, in order; new cells that match none are counted as repair")
    parser.add_argument("--macros", default="fakeram_*", help="masters left out, as sign-off leaves them out of cell power")
    parser.add_argument("--physical", default="FILLER*,DECAP*,TAPCELL*", help="masters of fill, decaps and taps, not counted")
    args = parser.parse_args()

    start = read_instances(args.start)
    eco = read_instances(args.eco)
    groups = []
    for entry in args.group:
        label, _, patterns = entry.partition("=")
        if not patterns:
            fail(f"group {entry} has no pattern")
        groups.append((label, patterns.split(",")))

    physical = args.physical.split(",")

    def standard(cell):
        return not fnmatch.fnmatch(cell, args.macros)

    def counted(cell):
        return standard(cell) and not any(fnmatch.fnmatch(cell, pattern) for pattern in physical)

    sums = {}
    counts = {}

    def add(label, values):
        total = sums.setdefault(label, [0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate(values):
            total[index] += value
        counts[label] = counts.get(label, 0) + 1

    for name, (cell, values) in eco.items():
        if not counted(cell):
            if standard(cell) and values[3] != 0.0:
                fail(f"{name} ({cell}) is fill, a decap or a tap and draws {values[3]:.3e} W")
            continue
        if name in start:
            before = start[name][1]
            label = "start clock buffers, change" if name.startswith("clkbuf_") else "other start cells, change"
            add(label, [after - old for after, old in zip(values, before)])
            continue
        for label, patterns in groups:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                add(label, values)
                break
        else:
            add("repair buffers of the ECO", values)
    for name, (cell, values) in start.items():
        if counted(cell) and name not in eco:
            add("start cells removed", [-value for value in values])

    start_total = sum(values[3] for cell, values in start.values() if standard(cell))
    eco_total = sum(values[3] for cell, values in eco.values() if standard(cell))
    say(f"standard-cell power {start_total * 1e3:.4f} mW at the start, {eco_total * 1e3:.4f} mW after the ECO")
    say(f"{'group':34} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  (uW)")
    accounted = 0.0
    for label in [label for label, _ in groups] + ["repair buffers of the ECO", "start clock buffers, change",
                                                   "other start cells, change", "start cells removed"]:
        if label not in sums:
            continue
        internal, switching, leakage, total = (value * 1e6 for value in sums[label])
        accounted += total
        say(f"{label:34} {counts[label]:6d} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {total:9.3f}")
    difference = (eco_total - start_total) * 1e6
    say(f"{'sum':34} {'':6} {'':9} {'':9} {'':9} {accounted:9.3f}")
    if abs(accounted - difference) > 0.01:
        fail(f"the groups sum to {accounted:.3f} uW, the totals differ by {difference:.3f} uW")
    say(f"PASS: {difference:+.3f} uW of standard-cell power, every instance in a group")


if __name__ == "__main__":
    main()
