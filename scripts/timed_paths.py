#!/usr/bin/env python3
# Timed paths of one cell in a sign-off timing run

import argparse
import glob
import os
import sys


def fail(message):
    print(f"timed_paths: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="list the sign-off slack rows that end at or start from a cell")
    parser.add_argument("timing", help="timing folder of a sign-off run, with MODE/CORNER/sta.tsv")
    parser.add_argument("cell", help="instance name")
    parser.add_argument("--modes", default="func shift", help="modes that must each time the cell")
    args = parser.parse_args()

    # Read each mode and corner's slack rows
    problems = []
    for mode in args.modes.split():
        tables = sorted(glob.glob(os.path.join(args.timing, mode, "*", "sta.tsv")))
        if not tables:
            problems.append(f"no sta.tsv for mode {mode} under {args.timing}")
            continue
        for table in tables:
            corner = os.path.basename(os.path.dirname(table))
            ends = {}
            starts = {}
            with open(table) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack":
                        continue
                    if len(fields) < 7:
                        fail(f"unparsed slack row in {table}: {line.strip()}")
                    try:
                        check, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
                    except ValueError:
                        fail(f"unparsed slack row in {table}: {line.strip()}")
                    if endpoint.rsplit("/", 1)[0] == args.cell:
                        key = (check, endpoint)
                        ends[key] = min(ends.get(key, slack), slack)
                    if startpoint.rsplit("/", 1)[0] == args.cell:
                        starts[check] = min(starts.get(check, slack), slack)
            for (check, endpoint), slack in sorted(ends.items()):
                print(f"timed_paths: {mode} {corner} {check} to {endpoint}: worst slack {slack * 1000:.1f} ps")
            for check, slack in sorted(starts.items()):
                print(f"timed_paths: {mode} {corner} {check} from {args.cell}: worst slack {slack * 1000:.1f} ps")
            if not ends:
                problems.append(f"{mode} {corner} times no path to {args.cell}")
            if not starts:
                problems.append(f"{mode} {corner} times no path from {args.cell}")

    for problem in problems:
        print(f"timed_paths: error: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print(f"timed_paths: PASS: {args.cell} starts and ends timed paths in every mode and corner")


if __name__ == "__main__":
    main()
