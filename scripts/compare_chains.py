#!/usr/bin/env python3
# Scan chain lengths against a reference layout

import argparse
import sys


def say(text):
    print(f"compare_chains: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        handle = open(path)
    except OSError:
        fail(f"no chain list {path}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            chains[int(fields[0])] = (int(fields[1]), fields[3])
    if not chains:
        fail(f"no chain in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("reference")
    parser.add_argument("--tolerance", type=int, required=True, help="flops a chain may differ by")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    reference = read_chains(args.reference)
    problems = 0
    if sorted(chains) != sorted(reference):
        fail(f"chains {sorted(chains)} against {sorted(reference)} in the reference")
    for index in sorted(chains):
        length, clock = chains[index]
        old_length, old_clock = reference[index]
        note = ""
        if clock != old_clock:
            note = f", clock {clock} against {old_clock}"
            problems += 1
        elif abs(length - old_length) > args.tolerance:
            note = f", more than {args.tolerance} flops apart"
            problems += 1
        say(f"chain {index} on {clock}: {length} flops against {old_length}{note}")
    if problems:
        fail(f"{problems} chains differ from the reference")
    say(f"PASS: {len(chains)} chains on the reference clocks, lengths within {args.tolerance} flops")


if __name__ == "__main__":
    main()
