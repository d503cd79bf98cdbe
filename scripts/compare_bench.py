#!/usr/bin/env python3
"""Release bench against the 1.1 bench"""

import argparse
import difflib
import re
import sys

RESET_NAMES = ("core_reset_min", "fabric_reset_min", "core_reset_rated", "fabric_reset_rated")
BOUND_NAME = "crossing_bound_ns"
PERIOD_NAMES = ("period_ns", "hclk_period_ns")
WORDS = ("int", "real", "void", "$ceil", "$value$plusargs")
PLUSARGS = ("period_ns=%f", "core_min=%d", "fabric_min=%d")

IDENTIFIER = re.compile(r"\$?[A-Za-z_][A-Za-z0-9_$]*")
STRING = re.compile(r'"([^"\\]*)"')
TARGET = re.compile(r"^(?:(?:int|real)\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:=(?!=)|;)")

# Run settings, and the plusargs read at the start of the test
BLOCKS = (
    ("run settings", re.compile(r"^\s*// Run settings\s*$"), re.compile(r"^\s*// Ports\s*$")),
    ("plusargs", re.compile(r'\$value\$plusargs\("test=%s"'), re.compile(r"\$urandom\(seed\)")),
)

failures = 0


def say(text):
    print(f"compare_bench: {text}", flush=True)


def fail(text):
    global failures
    failures += 1
    say(f"FAIL: {text}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        say(f"FAIL: cannot read {path}: {error.strerror}")
        sys.exit(1)


# Line ranges of the blocks where the reset lengths may change, 0-based and with the end excluded
def find_blocks(path, lines):
    ranges = []
    for name, start_pattern, end_pattern in BLOCKS:
        start = next((i for i, line in enumerate(lines) if start_pattern.search(line)), None)
        end = None
        if start is not None:
            end = next((i for i in range(start + 1, len(lines)) if end_pattern.search(lines[i])), None)
        if start is None or end is None:
            say(f"FAIL: no {name} block in {path}")
            sys.exit(1)
        ranges.append((name, start, end))
    return ranges


def block_of(ranges, index):
    for name, start, end in ranges:
        if start <= index < end:
            return name
    return None


# Reason why a changed line is not a reset-length line, or None
def refuse(text):
    code = text.split("//", 1)[0].strip()
    if not code:
        return None
    for literal in STRING.findall(code):
        if literal not in PLUSARGS:
            return f'reads the plusarg "{literal}"'
    bare = STRING.sub('""', code)
    names = IDENTIFIER.findall(bare)
    allowed = RESET_NAMES + (BOUND_NAME,) + PERIOD_NAMES + WORDS
    others = sorted({name for name in names if name not in allowed})
    if others:
        return f"names {', '.join(others)}"
    if "$value$plusargs" in names:
        return None
    target = TARGET.match(bare)
    if not target:
        return "is neither a plusarg read nor a setting of a reset length"
    if target.group(1) not in RESET_NAMES + (BOUND_NAME,):
        return f"sets {target.group(1)}, which is not a reset length"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="1.1 bench")
    parser.add_argument("bench", help="bench of the new release")
    args = parser.parse_args()

    old = read_lines(args.reference)
    new = read_lines(args.bench)
    old_blocks = find_blocks(args.reference, old)
    new_blocks = find_blocks(args.bench, new)
    say(f"{args.bench} against {args.reference}")

    # Collect the changed lines of both sides
    changes = []
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        changes += [("-", args.reference, i, old[i], old_blocks) for i in range(old_start, old_end)]
        changes += [("+", args.bench, i, new[i], new_blocks) for i in range(new_start, new_end)]
    say(f"{sum(1 for change in changes if change[0] == '-')} lines removed, "
        f"{sum(1 for change in changes if change[0] == '+')} added")

    # Check each changed line
    for sign, path, index, text, ranges in changes:
        where = f"line {index + 1} of {path}"
        block = block_of(ranges, index)
        if block is None:
            fail(f"{where} differs outside the reset-length lines: {sign} {text.strip()}")
            continue
        reason = refuse(text)
        if reason:
            fail(f"{where} in the {block} block {reason}: {sign} {text.strip()}")
        else:
            say(f"allowed in the {block} block: {sign} {text.strip()}")

    # Require each length to be set from the periods or from another length
    added = [text.split("//", 1)[0] for sign, _, _, text, _ in changes if sign == "+"]
    sources = PERIOD_NAMES + RESET_NAMES
    for name in RESET_NAMES:
        settings = [text for text in added if re.match(rf"\s*{name}\s*=(?!=)", text)]
        if not any(set(IDENTIFIER.findall(text.split("=", 1)[1])) & set(sources) for text in settings):
            fail(f"{args.bench} does not set {name} from the periods")

    if failures:
        say(f"FAIL: {failures} problems")
        return 1
    say("PASS: the benches differ only in the reset lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
