#!/usr/bin/env python3
"""Derivative constraints against the locked ones"""

import argparse
import difflib
import re
import sys

from scan_chains import SETTINGS, read_split

GROUP = re.compile(r"set\s+((core|fabric)_scan_(in|out))\s+\[get_ports\s+\{([^{}]*)\}\]")
GROUPS = ("core_scan_in", "core_scan_out", "fabric_scan_in", "fabric_scan_out")


def say(text):
    print(f"compare_sdc: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


# Read statements, joining continuation lines and dropping comments and blank lines
def read_statements(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    statements = []
    pending = ""
    first = 0
    for number, line in enumerate(lines, 1):
        if not pending:
            first = number
            line = line.strip()
        else:
            line = " " + line.lstrip()
        if line.endswith("\\") and not line.endswith("\\\\"):
            pending += line[:-1].rstrip()
            continue
        text = (pending + line).strip()
        pending = ""
        if text and not text.startswith("#"):
            statements.append((first, text))
    if pending:
        fail(f"{path} ends inside a continued line")
    return statements


def group_of(text):
    match = GROUP.fullmatch(text)
    if not match:
        return None, None
    return match.group(1), match.group(4).split()


# Read the accepted replacements: each "- old" line followed by its "+ new" line, and "+ new" lines alone, which
# are accepted added statements
def read_accepted(path):
    pairs = set()
    old = None
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("- ") and old is None:
            old = line[2:].strip()
        elif line.startswith("+ ") and old is not None:
            pairs.add((old, line[2:].strip()))
            old = None
        elif line.startswith("+ "):
            pairs.add((None, line[2:].strip()))
        else:
            fail(f"line {number} of {path} is not a '- ' line followed by a '+ ' line")
    if old is not None or not pairs:
        fail(f"{path} holds no complete replacement")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("locked_sdc")
    parser.add_argument("derived_sdc")
    parser.add_argument("--settings", nargs="+", default=SETTINGS)
    parser.add_argument("--accept", help="file of replaced statements that may differ")
    parser.add_argument("--differences", type=int, help="number of statements that must differ")
    args = parser.parse_args()
    accepted = read_accepted(args.accept) if args.accept else set()
    if accepted:
        say(f"{len(accepted)} accepted replacements from {args.accept}")

    try:
        chains, core_chains = read_split(args.settings)
    except ValueError as error:
        fail(error)
    say(f"{chains} chains from {' '.join(args.settings)}: 0 to {core_chains - 1} on core_clk, "
        f"{core_chains} to {chains - 1} on hclk")
    core = range(core_chains)
    fabric = range(core_chains, chains)
    expected = {
        "core_scan_in": [f"scan_in[{index}]" for index in core],
        "core_scan_out": [f"scan_out[{index}]" for index in core],
        "fabric_scan_in": [f"scan_in[{index}]" for index in fabric],
        "fabric_scan_out": [f"scan_out[{index}]" for index in fabric],
    }

    locked = read_statements(args.locked_sdc)
    derived = read_statements(args.derived_sdc)
    say(f"comparing {args.locked_sdc} ({len(locked)} statements) with {args.derived_sdc} ({len(derived)} statements)")

    # Pair the differing statements
    problems = []
    differences = 0
    matcher = difflib.SequenceMatcher(None, [text for _, text in locked], [text for _, text in derived], autojunk=False)
    for operation, start, end, derived_start, derived_end in matcher.get_opcodes():
        if operation == "equal":
            continue
        if operation == "replace" and end - start == derived_end - derived_start:
            for (old_line, old), (new_line, new) in zip(locked[start:end], derived[derived_start:derived_end]):
                differences += 1
                say(f"line {old_line} of {args.locked_sdc} and line {new_line} of {args.derived_sdc} differ")
                say(f"  - {old}")
                say(f"  + {new}")
                if (old, new) in accepted:
                    say("  accepted")
                    continue
                old_group, _ = group_of(old)
                new_group, _ = group_of(new)
                if old_group is None or new_group != old_group:
                    problems.append(f"line {new_line} of {args.derived_sdc} is a change outside the scan port groups"
                                    + (" and the accepted replacements" if accepted else ""))
            continue
        for line, text in locked[start:end]:
            differences += 1
            say(f"line {line} of {args.locked_sdc} is missing from {args.derived_sdc}")
            say(f"  - {text}")
            problems.append(f"line {line} of {args.locked_sdc} was removed")
        for line, text in derived[derived_start:derived_end]:
            differences += 1
            say(f"line {line} of {args.derived_sdc} is not in {args.locked_sdc}")
            say(f"  + {text}")
            if (None, text) in accepted:
                say("  accepted")
                continue
            problems.append(f"line {line} of {args.derived_sdc} was added")
    say(f"{differences} statements differ")
    if args.differences is not None and differences != args.differences:
        problems.append(f"{differences} statements differ, not {args.differences}")

    # Check the four scan port groups against the split
    assignments = {name: [] for name in GROUPS}
    for line, text in derived:
        group, ports = group_of(text)
        if group:
            assignments[group].append((line, ports))
    for name in GROUPS:
        found = assignments[name]
        if len(found) != 1:
            problems.append(f"{name} is set {len(found)} times in {args.derived_sdc}, not once")
            continue
        line, ports = found[0]
        if sorted(ports) != sorted(expected[name]):
            problems.append(f"{name} on line {line} holds {' '.join(ports)}, not {' '.join(expected[name])}")
        else:
            say(f"{name} holds {len(ports)} ports, {ports[0]} to {ports[-1]}, as the split needs")

    for problem in problems:
        say(f"error: {problem}")
    if problems:
        fail(f"{len(problems)} problems in {args.derived_sdc} against {args.locked_sdc}")
    what = "the accepted replacements and " if accepted else ""
    say(f"PASS: {args.derived_sdc} differs from {args.locked_sdc} only in {what}the scan port groups "
        f"of {core_chains} core_clk and {chains - core_chains} hclk chains")


if __name__ == "__main__":
    main()
